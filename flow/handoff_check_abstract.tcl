# ============================================================================
# handoff_check_abstract.tcl : read back the LEF and Liberty of a level
# ============================================================================
set design   $::env(HANDOFF_DESIGN)
set views    $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "handoff check: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
}
set lef_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins [$term getName]
    } else {
        lappend lef_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]
if {[llength $supply_pins] < 2} {
    fail "$design.lef has supply pins {$supply_pins}"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "handoff check: %s.lef %s, %.3f x %.3f um, %d signal pins, supplies %s" \
    $design [$master getType] $width $height [llength $lef_pins] [lsort $supply_pins]]

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
# Each corner's cell must carry exactly the pins of the abstract.
foreach corner {SS TT FF} {
    read_liberty $views/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
        fail "${design}_$corner.lib holds no cell $design"
    }
    set lib_pins [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        get_property $pin name
    }]]
    if {$lib_pins ne $lef_pins} {
        set missing 0
        foreach pin $lef_pins {
            if {$pin ni $lib_pins} {
                incr missing
            }
        }
        set extra [expr {[llength $lib_pins] - [llength $lef_pins] + $missing}]
        fail "${design}_$corner.lib has [llength $lib_pins] pins, $missing of the LEF's missing and $extra not in it"
    }
    puts "handoff check: ${design}_$corner.lib, [llength $lib_pins] pins as in the LEF"
}
puts "handoff check: PASS $design LEF and Liberty"
