# Resolved constraints of one mode

set input $::env(HANDOFF_INPUT)
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
source flow/corners.tcl
puts "handoff: $mode constraints on $input/final.odb"
read_db $input/final.odb

# Read the extracted wires ahead of the SDC
# The port delays count from the register nearest the mean clock arrival, which the SDC
# picks from the timed tree at both corners when it is read.
read_spef -corner slow $input/final.spef
read_spef -corner fast $input/final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the constraints with the port delays resolved to numbers and pins
set sdc $handoff/${top}_$mode.sdc
write_sdc -no_timestamp $sdc

# Drop the library name from the port drivers
# The writer names the slow library, which a session at another corner does not have.
set file [open $sdc]
set text [read $file]
close $file
set drivers [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text]
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $sdc, $drivers port drivers without their library"
