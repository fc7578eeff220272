# Functional timing for layout

read_sdc $::func_sdc

# Free scan_en during layout
# Functional mode holds scan_en low. Left free here, scan_en gets a buffer tree from
# repair, and the shift paths into the scan inputs get hold repair.
unset_case_analysis [get_ports scan_en]

# Leave scan_en out of setup during layout
# It is constant in functional mode and has 7 ns in shift, so its tree is built for slew
# and load instead of for the functional clock. Its hold stays: sign-off's shift mode checks
# it against the same zero minimum input delay and hold uncertainty as this session's
# functional clocks, and a spare flop near the port can need a delay cell.
set_false_path -setup -from [get_ports scan_en]
