# Copy of a layout with its busiest clock buffer, the one that drives the most register
# clock pins, swapped for the kit's weakest: a bad input for the clock checks. The name
# of the net that it drives goes to CHECK_OUTPUT_NET.

source [file join [file dirname [info script]] read_layout.tcl]

set check weak_clock_buffer
set port [setting $check CHECK_CLOCK_PORT]
set output_def [setting $check CHECK_OUTPUT_DEF]
set output_net_file [setting $check CHECK_OUTPUT_NET]
read_physical $check

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
    fail $check "no port $port"
}

# Buffers and clock gates that a net feeds, with their output pins
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            lappend loads [list [$iterm getInst] Y]
        } elseif {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend loads [list [$iterm getInst] GCLK]
        }
    }
    return $loads
}

proc clock_pins {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}

# Buffers and gates of the tree, from the port down
set tree [tree_loads [$bterm getNet]]
set chosen ""
set most 0
for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] inst output_pin
    set output_net [[$inst findITerm $output_pin] getNet]
    if {$output_net eq "NULL"} continue
    lappend tree {*}[tree_loads $output_net]
    if {$output_pin eq "Y" && [clock_pins $output_net] > $most} {
        set most [clock_pins $output_net]
        set chosen $inst
        set chosen_net [$output_net getName]
    }
}
if {$chosen eq ""} {
    fail $check "no buffer of the $port tree drives register clock pins"
}

puts "$check: [$chosen getName] ($most clock pins) from [[$chosen getMaster] getName] to [$weak getName]"
$chosen swapMaster $weak
write_def $output_def
set file [open $output_net_file w]
puts $file $chosen_net
close $file
