# ==========================================================================
# compare_layouts.tcl    Die, pins and macros of two layouts
# ==========================================================================

# Usage: openroad -exit scripts/compare_layouts.tcl, with BASE_DEF and FINAL_DEF set
source flow/settings.tcl

set base_def  $::env(BASE_DEF)
set final_def $::env(FINAL_DEF)

# Each layout gets a database of its own, with the kit's and the macros' LEF as the flow reads them
proc load_layout {def} {
    global tech_lef cell_lefs macro_lefs
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $def
    return [[$db getChip] getBlock]
}

set base  [load_layout $base_def]
set final [load_layout $final_def]
set dbu   [[$base getTech] getDbUnitsPerMicron]

# Microns with every digit of the database unit, so that a move by one unit shows
set digits [string length [expr {$dbu - 1}]]

set differences 0

proc differ {text} {
    incr ::differences
    puts "COMPARE DIFF $text"
}

proc um {value} {
    format %.*f $::digits [expr {double($value) / $::dbu}]
}

proc point {x y} {
    return "([um $x] [um $y])"
}

proc shape {box} {
    format "%s %s %sx%s" [[$box getTechLayer] getName] [point [$box xMin] [$box yMin]] [um [$box getDX]] [um [$box getDY]]
}

# --------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------

set base_die  [$base getDieArea]
set final_die [$final getDieArea]
set base_text  "[point [$base_die xMin] [$base_die yMin]] [point [$base_die xMax] [$base_die yMax]]"
set final_text "[point [$final_die xMin] [$final_die yMin]] [point [$final_die xMax] [$final_die yMax]]"
if {$base_text ne $final_text} {
    differ "die $base_text -> $final_text"
}

# --------------------------------------------------------------------------
# Pins: name, layer, shape and place of every box
# --------------------------------------------------------------------------

# Items of the first list that the second lacks, or the words "no shape"
proc only_in {items others} {
    set found {}
    foreach item $items {
        if {$item ni $others} {
            lappend found $item
        }
    }
    expr {[llength $found] ? [join $found {, }] : "no shape"}
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape $box]
        }
    }
    lsort $shapes
}

foreach bterm [$base getBTerms] {
    set name  [$bterm getName]
    set other [$final findBTerm $name]
    if {$other eq "NULL"} {
        differ "pin $name is missing from the final layout"
        continue
    }
    set before [pin_shapes $bterm]
    set after  [pin_shapes $other]
    if {$before ne $after} {
        differ "pin $name [only_in $before $after] -> [only_in $after $before]"
    }
}
foreach bterm [$final getBTerms] {
    if {[$base findBTerm [$bterm getName]] eq "NULL"} {
        differ "pin [$bterm getName] is new in the final layout"
    }
}

# --------------------------------------------------------------------------
# Macros: instance name, master, place and orientation
# --------------------------------------------------------------------------

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

foreach inst [macros $base] {
    set name  [$inst getName]
    set other [$final findInst $name]
    if {$other eq "NULL"} {
        differ "macro $name is missing from the final layout"
        continue
    }
    set master_before [[$inst getMaster] getName]
    set master_after  [[$other getMaster] getName]
    if {$master_before ne $master_after} {
        differ "macro $name master $master_before -> $master_after"
    }
    set place_before [point {*}[$inst getLocation]]
    set place_after  [point {*}[$other getLocation]]
    if {$place_before ne $place_after} {
        differ "macro $name at $place_before -> $place_after"
    }
    if {[$inst getOrient] ne [$other getOrient]} {
        differ "macro $name orientation [$inst getOrient] -> [$other getOrient]"
    }
}
foreach inst [macros $final] {
    if {[$base findInst [$inst getName]] eq "NULL"} {
        differ "macro [$inst getName] is new in the final layout"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set counts [format "die, %d pins and %d macros" [llength [$base getBTerms]] [llength [macros $base]]]
if {$differences} {
    puts "COMPARE FAIL: $differences differences in $counts, $base_def against $final_def"
    exit 1
}
puts "COMPARE PASS: $counts identical, $base_def against $final_def"
