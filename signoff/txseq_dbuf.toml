# -----------------------------------------------------------------------------
# txseq_dbuf.toml  Sign-off of release 1.7, double-buffered table
# -----------------------------------------------------------------------------

# Release 1.7 is release 1.6's RTL with the table in two banks and the
# surface store on the two-port macro, laid out in an outline of its own.
# Each arrangement tried is laid out under a folder of its own and can be
# signed off here:
#   signoff run signoff/txseq_dbuf.toml -D flow=build/dbuf-rows/flow -D variant=-rows
include  = ["signoff/txseq_dbuf.limits.toml", "signoff/txseq_dbuf_power.toml"]
name     = "txseq_dbuf$variant"
design   = "$design"
patience = 3

[vars]
flow     = "build/dbuf/flow"
design   = "eco/design_dbuf.json"
src      = "build/dbuf/src"
variant  = ""
kit_sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

[files]
synth = "$flow/synth/txseq.v"
def   = "$flow/final/txseq.def"
gds   = "$flow/final/txseq.gds"

# =============================================================================
# Workload
# =============================================================================

# The energy goal multiplies the power by the workload run's own window.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# =============================================================================
# Planted fault
# =============================================================================

# Release 1.6's planted faults that still apply to this level's patched copy
# (make dbuf-src). The late column wake is left out, since the overlapped
# load no longer has the code that it changes.

# Each of these shuts one gate in a cycle in which its registers still take
# a release 1.3 load, and the bench stops on the hold check paired with it.
[[fault]]
name  = "early_close_word"
build = "patch -s -p1 -d $src < eco/faults/txseq_lp_early_close_word.patch"
fails = "bench"

[[fault]]
name  = "early_close_beat"
build = "patch -s -p1 -d $src < eco/faults/txseq_lp_early_close_beat.patch"
fails = "bench"

[[fault]]
name  = "early_close_leg"
build = "patch -s -p1 -d $src < eco/faults/txseq_lp_early_close_leg.patch"
fails = "bench"

# Each result keeps the last failing read in place of the first, so the
# fault runs read other addresses and elements than the reference model's.
[[fault]]
name  = "last_failure_kept"
build = "patch -s -p1 -d $src < eco/faults/txseq_bist_last_failure.patch"
fails = "bench"

# A self-test start is taken while a shot drains the law buffer (B5).
[[fault]]
name  = "start_in_drain"
build = "patch -s -p1 -d $src < eco/faults/txseq_bist_start_in_drain.patch"
fails = "bench"

# The surface store's port B MEN loses its scan gate, so the scan shift of
# the overlapped-load run reads the macro while the couplant engines load.
# The design's own scan check stops that run; the SRAM models' access
# counts, which the sign-off bench may not read, catch it in make -f
# tools/sim.mk dbuf-scan.
[[fault]]
name  = "men_gate_missing"
build = "patch -s -p1 -d $src < eco/faults/txseq_dbuf_men_gate.patch"
fails = "bench"

# The surface store's ports alternate by element again, as in the trial
# RTL, so the port-B stuck-at 0 and the port-A rising transition of the
# fault sets, on cells that schedule misses, are not found (D5).
[[fault]]
name  = "port_by_element"
build = "patch -s -p1 -d $src < eco/faults/txseq_dbuf_port_by_element.patch"
fails = "bench"

# The load counter's gate stays open after reset, which changes power only
# and no register; the RTL's count_closed check stops the bench.
[[fault]]
name  = "load_gate_open"
build = "patch -s -p1 -d $src < eco/faults/txseq_dbuf_load_gate_open.patch"
fails = "bench"

# srf_ready follows STATUS.busy's present value again, so it rises a cycle
# after busy falls and a start in that cycle wins over a first point.
[[fault]]
name  = "ready_late"
build = "patch -s -p1 -d $src < eco/faults/txseq_dbuf_ready_late.patch"
fails = "bench"

# =============================================================================
# Memories
# =============================================================================

# Each macro's simulation model wraps the kit's behavioural core and plants
# the fault that a run's plusargs name, so the fault runs can check the
# self-test's reports. With no fault named it behaves as the kit's model.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "$kit_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "$kit_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "$kit_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# =============================================================================
# Ports beyond the specification's function-mode budgets
# =============================================================================

# Clock and reset pins carry no budget, only the driver that every input has.
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_4"

# Scan ports get a quarter of the clk period at each end in both modes,
# 1.785 ns at 7.14 ns.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.785]
output_ns = [0.0, 1.785]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In shift mode the function ports keep their function-mode budgets.
[[timing.port]]
name      = "smp_in_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "smp_out_*"
modes     = ["shift"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "srf_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pul_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "shot_trigger"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "law_ready"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "test_mode"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_en"
driver    = "sg13g2_buf_4"

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside reset pins, released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds both resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req*"]
reason = "APB request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.apb_ack*"]
reason = "APB acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_rst.held*"]
reason = "core reset flag into the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.addr*", "u_bridge.write*", "u_bridge.strb*", "u_bridge.wdata*"]
reason = "held while the request is high and copied once on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.apb_rdata*", "u_regs.apb_err*"]
reason = "held while the acknowledge is high and loaded on the synchronized acknowledge"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["pul_data[31]"]
reason = "bit 31 of the law word is reserved and always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "registers are word aligned, the protection attribute is not used, and an access starts at its setup phase so the access phase needs no decoding"
