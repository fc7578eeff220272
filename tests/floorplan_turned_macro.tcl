# Turned macro input for the floorplan check

lassign $argv source target
puts "turned macro: reading $source"
set handle [open $source]
set text [read $handle]
close $handle

# Turn the first SRAM a quarter, R90 being E in DEF
set pattern {(- \S+ fakeram\S+ \+ (?:FIRM|FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN|S|FS)( ;)}
if {![regexp -indices $pattern $text whole before orient after]} {
  error "no placed SRAM found in $source"
}
set text [string replace $text [lindex $orient 0] [lindex $orient 1] E]
puts "turned macro: [string range $text [lindex $whole 0] [lindex $whole 1]]"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "turned macro: wrote $target"
