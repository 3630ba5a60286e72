# Scan flop swap

source flow/settings.tcl
load_checkpoint $build_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin under the same name
# The scan input first loops back from the flop's own output; the chains are
# stitched after placement, when the order is known.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {![dict exists $connections Q]} {
        set q_net [odb::dbNet_create $block ${name}_scan_q]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect [[$scan_inst findITerm Q] getNet]
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

# Every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    error "scan_swap: $plain plain flops remain"
}

save_checkpoint 2_scan_swap
