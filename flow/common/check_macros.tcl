# Macro legality: placed and fixed, inside the core, on the grid, overlapping nothing

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro check: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$x % $grid || $y % $grid} {
            error "macro check: $name is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro check: $name lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro check: $name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}
puts "macro check: [llength $placed] macros legal"
