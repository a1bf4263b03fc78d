# Scan flop swap, after the floorplan and before the power grid
# Every rising-edge flop becomes its SDFH twin, which also has only QN, so the chains invert.
# No ASAP7 scan flop has an asynchronous reset, so such flops must be listed in unscanned_flops.

set block [ord::get_db_block]
set db_lib [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

source $::env(FLOW_DIR)/common/scan_swap_twin.tcl

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        continue
    }
    if {[string match SDF* $name]} {
        continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
        set listed 0
        foreach pattern $unscanned_flops {
            if {[string match $pattern [$inst getName]]} {
                set listed 1
            }
        }
        if {!$listed} {
            error "scan swap: [$inst getName] ($name) has no scan twin"
        }
        lappend unscanned [$inst getName]
        continue
    }
    set twin_master [$db_lib findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "scan swap: no master $twin"
    }
    # The twin has more pins, so the flop is made anew under its own name, wiring and group.
    set inst_name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin_master $inst_name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    foreach {pin net} $wiring {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $unscanned] left without scan"
foreach name $unscanned {
    puts "scan swap: not scanned $name"
}
