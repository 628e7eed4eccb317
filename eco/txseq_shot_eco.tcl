# -----------------------------------------------------------------------------
# txseq_shot_eco.tcl  Release 1.3 change mapped onto grade spare cells
# -----------------------------------------------------------------------------

# Each row joins a pin to a net. A net that the grade does not have is
# created. Names are written without escapes.

# =============================================================================
# Shot index copy, u_law.port_shot[5:0]
# =============================================================================

# Bits 0 and 1 sit in group 09, 2 and 3 in group 20, 4 and 5 in group 11,
# the three groups nearest the pul_data pins. In each group a NOR with one
# input left on its tie cell inverts drain_busy, which then drives eight
# loads. The first bit takes the mux2, the second is built from two NANDs,
# one NOR and two inverters as nand(inv(nor(inv(q), busy_n)), nand(shot,
# busy_n)). The copy so loads the shot counter while the drain is idle and
# holds through a shot.
set shot_connections {
    {spare_g09_nor2_1   A       u_law.drain_busy}
    {spare_g09_nor2_1   Y       u_law.port_shot_sel_n_09}

    {spare_g09_mux2_0   A0      u_law.port_shot[0]}
    {spare_g09_mux2_0   A1      u_law.shot[0]}
    {spare_g09_mux2_0   S       u_law.port_shot_sel_n_09}
    {spare_g09_mux2_0   X       u_law.port_shot_d0}
    {spare_g09_flop_0   D       u_law.port_shot_d0}
    {spare_g09_flop_0   Q       u_law.port_shot[0]}

    {spare_g09_inv_0    A       u_law.port_shot[1]}
    {spare_g09_inv_0    Y       u_law.port_shot_q_n1}
    {spare_g09_nor2_0   A       u_law.port_shot_q_n1}
    {spare_g09_nor2_0   B       u_law.port_shot_sel_n_09}
    {spare_g09_nor2_0   Y       u_law.port_shot_hold1}
    {spare_g09_inv_1    A       u_law.port_shot_hold1}
    {spare_g09_inv_1    Y       u_law.port_shot_hold_n1}
    {spare_g09_nand2_0  A       u_law.shot[1]}
    {spare_g09_nand2_0  B       u_law.port_shot_sel_n_09}
    {spare_g09_nand2_0  Y       u_law.port_shot_load_n1}
    {spare_g09_nand2_1  A       u_law.port_shot_hold_n1}
    {spare_g09_nand2_1  B       u_law.port_shot_load_n1}
    {spare_g09_nand2_1  Y       u_law.port_shot_d1}
    {spare_g09_flop_1   D       u_law.port_shot_d1}
    {spare_g09_flop_1   Q       u_law.port_shot[1]}

    {spare_g20_nor2_1   A       u_law.drain_busy}
    {spare_g20_nor2_1   Y       u_law.port_shot_sel_n_20}

    {spare_g20_mux2_0   A0      u_law.port_shot[2]}
    {spare_g20_mux2_0   A1      u_law.shot[2]}
    {spare_g20_mux2_0   S       u_law.port_shot_sel_n_20}
    {spare_g20_mux2_0   X       u_law.port_shot_d2}
    {spare_g20_flop_0   D       u_law.port_shot_d2}
    {spare_g20_flop_0   Q       u_law.port_shot[2]}

    {spare_g20_inv_0    A       u_law.port_shot[3]}
    {spare_g20_inv_0    Y       u_law.port_shot_q_n3}
    {spare_g20_nor2_0   A       u_law.port_shot_q_n3}
    {spare_g20_nor2_0   B       u_law.port_shot_sel_n_20}
    {spare_g20_nor2_0   Y       u_law.port_shot_hold3}
    {spare_g20_inv_1    A       u_law.port_shot_hold3}
    {spare_g20_inv_1    Y       u_law.port_shot_hold_n3}
    {spare_g20_nand2_0  A       u_law.shot[3]}
    {spare_g20_nand2_0  B       u_law.port_shot_sel_n_20}
    {spare_g20_nand2_0  Y       u_law.port_shot_load_n3}
    {spare_g20_nand2_1  A       u_law.port_shot_hold_n3}
    {spare_g20_nand2_1  B       u_law.port_shot_load_n3}
    {spare_g20_nand2_1  Y       u_law.port_shot_d3}
    {spare_g20_flop_1   D       u_law.port_shot_d3}
    {spare_g20_flop_1   Q       u_law.port_shot[3]}

    {spare_g11_nor2_1   A       u_law.drain_busy}
    {spare_g11_nor2_1   Y       u_law.port_shot_sel_n_11}

    {spare_g11_mux2_0   A0      u_law.port_shot[4]}
    {spare_g11_mux2_0   A1      u_law.shot[4]}
    {spare_g11_mux2_0   S       u_law.port_shot_sel_n_11}
    {spare_g11_mux2_0   X       u_law.port_shot_d4}
    {spare_g11_flop_0   D       u_law.port_shot_d4}
    {spare_g11_flop_0   Q       u_law.port_shot[4]}

    {spare_g11_inv_0    A       u_law.port_shot[5]}
    {spare_g11_inv_0    Y       u_law.port_shot_q_n5}
    {spare_g11_nor2_0   A       u_law.port_shot_q_n5}
    {spare_g11_nor2_0   B       u_law.port_shot_sel_n_11}
    {spare_g11_nor2_0   Y       u_law.port_shot_hold5}
    {spare_g11_inv_1    A       u_law.port_shot_hold5}
    {spare_g11_inv_1    Y       u_law.port_shot_hold_n5}
    {spare_g11_nand2_0  A       u_law.shot[5]}
    {spare_g11_nand2_0  B       u_law.port_shot_sel_n_11}
    {spare_g11_nand2_0  Y       u_law.port_shot_load_n5}
    {spare_g11_nand2_1  A       u_law.port_shot_hold_n5}
    {spare_g11_nand2_1  B       u_law.port_shot_load_n5}
    {spare_g11_nand2_1  Y       u_law.port_shot_d5}
    {spare_g11_flop_1   D       u_law.port_shot_d5}
    {spare_g11_flop_1   Q       u_law.port_shot[5]}
}

# =============================================================================
# Clock, reset and scan enable of the copy
# =============================================================================

# One spare buffer is a new leaf of the free clk tree, tapped from the
# level-9 net beside it, which drives leaves of the same depth as the shot
# counter's and has room for one more load under the fanout limit of 8.
lappend shot_connections \
    {spare_g11_buf_0    A       clknet_9_5__f_clk} \
    {spare_g11_buf_0    X       u_law.port_shot_clk} \
    {spare_g09_flop_0   CLK     u_law.port_shot_clk} \
    {spare_g09_flop_1   CLK     u_law.port_shot_clk} \
    {spare_g20_flop_0   CLK     u_law.port_shot_clk} \
    {spare_g20_flop_1   CLK     u_law.port_shot_clk} \
    {spare_g11_flop_0   CLK     u_law.port_shot_clk} \
    {spare_g11_flop_1   CLK     u_law.port_shot_clk}

# Core reset and scan enable from nearby tree nets with room.
lappend shot_connections \
    {spare_g09_flop_0   RESET_B net11562} \
    {spare_g09_flop_1   RESET_B net11562} \
    {spare_g20_flop_0   RESET_B net11572} \
    {spare_g20_flop_1   RESET_B net11572} \
    {spare_g11_flop_0   RESET_B net11628} \
    {spare_g11_flop_1   RESET_B net11628} \
    {spare_g09_flop_0   SCE     net8138} \
    {spare_g09_flop_1   SCE     net8138} \
    {spare_g20_flop_0   SCE     net13757} \
    {spare_g20_flop_1   SCE     net13757} \
    {spare_g11_flop_0   SCE     net8248} \
    {spare_g11_flop_1   SCE     net8248}

# =============================================================================
# Output buffers
# =============================================================================

# Every switching output leaves through a buffer. Groups 09 and 20 drive
# their own bits; the other four take the nearest free spare buffers.
lappend shot_connections \
    {spare_g09_buf_0    A       u_law.port_shot[0]} \
    {spare_g09_buf_0    X       pul_data[25]} \
    {spare_g08_buf_0    A       u_law.port_shot[1]} \
    {spare_g08_buf_0    X       pul_data[26]} \
    {spare_g20_buf_0    A       u_law.port_shot[2]} \
    {spare_g20_buf_0    X       pul_data[27]} \
    {spare_g23_buf_0    A       u_law.port_shot[3]} \
    {spare_g23_buf_0    X       pul_data[28]} \
    {spare_g10_buf_0    A       u_law.port_shot[4]} \
    {spare_g10_buf_0    X       pul_data[29]} \
    {spare_g21_buf_0    A       u_law.port_shot[5]} \
    {spare_g21_buf_0    X       pul_data[30]}

# =============================================================================
# Scan chains
# =============================================================================

# Each new flop goes between a chain flop and its successor: the flop takes
# the net at the successor's scan input, and the successor moves to the new
# flop's output. The chains of 915 flops (5, 6, 7) take one each, and three
# chains of 916 (2, 3, 4) one each, so that all end at 916 or 917.
#   spare flop        chain  successor
set shot_scan {
    {spare_g09_flop_0  3  u_law.queue[1][16]$_DFFE_PP_}
    {spare_g09_flop_1  4  u_law.read_pending$_DFF_PP0_}
    {spare_g11_flop_0  2  u_min_tree.level3_element[0]$_DFF_P_}
    {spare_g11_flop_1  5  u_surface.addr_q[2]$_DFFE_PP_}
    {spare_g20_flop_0  7  u_seq.u_part_engine.step[15].root_out[4]$_DFF_P_}
    {spare_g20_flop_1  6  u_seq.u_part_engine.product_high[22]$_DFF_P_}
}

# =============================================================================
# CAP version 0x03, u_regs.apb_rdata[24]
# =============================================================================

# Read data bit 24 had no CAP term. The select of CAP bit 25 is the NOR of
# two existing nets (index not 0, and a write or an unmapped address), and
# bit 24 becomes the OR of its old input and that select.
set shot_regs {
    {spare_g02_nor2_0   A       _02181_}
    {spare_g02_nor2_0   B       net11206}
    {spare_g02_nor2_0   Y       u_regs.cap_read}
    {spare_g02_nor2_1   A       _03414_}
    {spare_g02_nor2_1   B       u_regs.cap_read}
    {spare_g02_nor2_1   Y       u_regs.apb_rdata_d24_n}
    {spare_g02_inv_0    A       u_regs.apb_rdata_d24_n}
    {spare_g02_inv_0    Y       u_regs.apb_rdata_d24}
    {u_regs.apb_rdata[24]$_DFF_P_ D u_regs.apb_rdata_d24}
}

# =============================================================================
# Released tie cells
# =============================================================================

# pul_data[30:25] were tied low; their tie cells stay in place, unconnected.
set shot_released {pul_data[25] pul_data[26] pul_data[27] pul_data[28] pul_data[29] pul_data[30]}
