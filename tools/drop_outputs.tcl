# Copies a netlist with output ports of its top turned into plain wires

lassign $argv source target top
set ports [lrange $argv 3 end]
if {[llength $argv] < 4} {
    puts stderr "usage: tclsh tools/drop_outputs.tcl IN OUT TOP PORT.."
    exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# Header of the top module
if {![regexp -indices "(?:^|\n)\\s*module\\s+\\\\?[string map {\\ \\\\} $top]\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    puts stderr "drop_outputs: no module $top in $source"
    exit 1
}
lassign $header first last
set names [regexp -all -inline {[^\s,]+} [string range $text $first $last]]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "drop_outputs: $top has no port $port"
        exit 1
    }
}
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set text [string replace $text $first $last [join $kept ", "]]

# Declarations
foreach port $ports {
    set pattern "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {[regsub $pattern $text "\n\\1wire\\2$port;" text] != 1} {
        puts stderr "drop_outputs: no single output declaration of $port in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
