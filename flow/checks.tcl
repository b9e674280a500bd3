# Checks of a stage's database before it is handed on: constraints that match nothing, unconstrained endpoints,
# and supplies that reach nothing

source flow/settings.tcl
source flow/load.tcl

set stage $::env(CHECK_STAGE)
set failures 0
read_libraries
read_db $build/$stage.odb
read_wire_values

# Constraints of the mode, read into a log of their own so that every object that matched nothing is seen
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
log_begin $build/checks_$mode.sdc.log
read_sdc $sdc
log_end
set log [open $build/checks_$mode.sdc.log]
foreach line [split [read $log] \n] {
    if {[regexp {not found|does nothing|is dropped|matches nothing} $line]} {
        puts "FAIL $mode: $line"
        incr failures
    }
}
close $log

# Unconstrained endpoints, unclocked registers, ports without delays, loops
# A forwarded clock's own port is its generated clock's source and needs no output delay, so it is left out.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
log_begin $build/checks_$mode.setup.log
check_setup -verbose
log_end
set log [open $build/checks_$mode.setup.log]
set heading ""
set offenders {}
foreach line [split [read $log] \n] {
    if {[string match Warning:* $line]} {
        set heading $line
    } elseif {$heading ne "" && [string match "  *" $line] && [string trim $line] ni $clock_sources} {
        dict lappend offenders $heading [string trim $line]
    }
}
close $log
dict for {heading names} $offenders {
    puts "FAIL $mode: $heading [llength $names] left after clock ports, such as [lrange $names 0 2]"
    incr failures
}

# Data pins kept out of the hold check in shift
# Each must belong to a flop whose scan enable the mode holds at 1.
if {[info exists shift_data_ends]} {
    set held_low 0
    foreach pin $shift_data_ends {
        set enable [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == SCE"]
        set text ""
        if {[llength $enable]} {
            with_output_to_variable text [list report_constant $enable]
        }
        if {![regexp {\mSCE 1\M} $text]} {
            if {$held_low < 5} {
                puts "FAIL $mode: [get_full_name $pin] is out of the hold check, but its scan enable is not held at 1"
            }
            incr held_low
        }
    }
    if {$held_low} {
        incr failures
    }
    puts "$mode: [llength $shift_data_ends] data pins out of the hold check, $held_low without their scan enable at 1"
}

# Supplies
# Every supply pin of every instance is on its net, and each core net is one connected grid; cells are judged by
# their nets alone, since they sit on rows only after detailed placement.
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} {
                puts "FAIL unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL $net grid: $message"
        incr failures
    }
}

puts "checks of $stage in mode $mode: $failures failed"
if {$failures} {
    exit 1
}
