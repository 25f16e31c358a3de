# ============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage power

# DFFHQNxN becomes SDFHxN of the same Vt. Both have QN alone, so the logic
# behind the flop is unchanged, and SE selects the chain input SI.
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "scan_swap: the design has no scan_en net"
}

# The scan twin has two more pins, so each flop is made anew under its own
# name and in its own placement group, which keeps register names for the
# equivalence check.
# A level's settings may give scan.vt_patterns, pairs of an instance pattern
# and a Vt, for registers whose scan twin takes another Vt than synthesis gave.
set vt_patterns [expr {[info exists ::settings(scan.vt_patterns)] ? $::settings(scan.vt_patterns) : {}}]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $kind -> size vt]} {
        if {[regexp {^DFF} $kind]} {
            error "scan_swap: [$inst getName] is a $kind, which has no scan twin"
        }
        continue
    }
    foreach {pattern wanted} $vt_patterns {
        if {[string match $pattern [$inst getName]]} {
            set vt $wanted
        }
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $kind"
    }

    set name [$inst getName]
    $inst rename "${name}.plain"
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

global_connect
save_stage scan_swap
