# Turns output ports of a flat Verilog netlist into internal wires.
# Usage: tclsh drop_ports.tcl INPUT OUTPUT PORT...

lassign $argv input output
set ports [lrange $argv 2 end]

set channel [open $input r]
set text [read $channel]
close $channel

# port list of the module header
set start [string first "(" $text [string first "module " $text]]
set end [string first ");" $text $start]
set kept {}
foreach name [split [string range $text [expr {$start + 1}] [expr {$end - 1}]] ","] {
    if {[string trim $name] ni $ports} {
        lappend kept $name
    }
}
set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] [join $kept ","]]

# declarations
foreach port $ports {
    set pattern "\\n(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;"
    if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
        error "no output port $port in $input"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
