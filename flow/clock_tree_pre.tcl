# Clock tree, before the tree builder

set block [ord::get_db_block]

# SRAM clock pins
# Left on the clock net, the 13 macros would get a tree of their own, apart from their
# registers. Each gets a strong buffer beside its clock pin instead, kept
# from the builder, which then balances the buffer's input with the registers. The
# buffer also drives the pin's 25 fF, which a leaf buffer shared with registers could
# not do within the slew limit.
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    set_dont_touch $buffer
    incr count
}
utl::info FLW 942 "$count SRAM clock pins have a buffer of their own."

# Small gated clocks
# The builder leaves a clock gate with ten registers or fewer driving them itself, which
# the sign-off check counts as a clock without a tree, so such a gate gets one buffer.
set small 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= 10} {
        set buffer [insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell BUFx4f_ASAP7_75t_R \
            -buffer_name clock_gate_buffer -net_name clock_gate_net]
        set_dont_touch $buffer
        incr small
    }
}
utl::info FLW 943 "$small clock gates with ten registers or fewer got a buffer."
