# Floating spare input for the floorplan check

lassign $argv source target
puts "floating spare: reading $source"
set handle [open $source]
set text [read $handle]
close $handle

# Take the first spare NAND2's input A off its tie net
set pattern {\( (spare_\d+_nand2) A \)}
if {![regexp -indices $pattern $text whole]} {
  error "no spare NAND2 input found in $source"
}
puts "floating spare: removing [string range $text [lindex $whole 0] [lindex $whole 1]]"
set text [string replace $text [lindex $whole 0] [lindex $whole 1] ""]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "floating spare: wrote $target"
