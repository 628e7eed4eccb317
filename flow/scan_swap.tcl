# -----------------------------------------------------------------------------
# scan_swap.tcl  Flops swapped for scan flops
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_stage 2_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# The kit's scan_replace crashes once the power grid is built, so the swap is
# done here on the database, before the grid. Chains are stitched after the
# first global placement; until then each flop shifts its own output, which
# puts the load of one scan input on every Q.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# The twins have two pins more, which odb's swapMaster refuses, so each flop
# is made anew under its own name and wired pin by pin.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${inst_name}_plain"
    set scan [odb::dbInst_create $block $twin $inst_name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set q [odb::dbNet_create $block "${inst_name}_scan_q"]
        [$scan findITerm Q] connect $q
        dict set nets Q $q
    }
    [$scan findITerm SCD] connect [dict get $nets Q]
    [$scan findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops"

# Nothing of the plain kind may be left.
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flop"
    }
}

save_stage 3_scan
