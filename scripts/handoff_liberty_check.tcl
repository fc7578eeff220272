# Liberty view against flat timing

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_CHECK)
set work $::env(HANDOFF_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set top baroda_cei
set sram_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set code [dict get {slow SS typical TT fast FF} $corner]
set inputs {pil_valid pil_data[47] s_axi_wdata[0]}
set outputs {coef_valid coef_data[95] s_axi_rdata[0]}
file mkdir $work

# Read the cell views where the timer keeps a physical database
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Read the routed netlist and its wires, or the block's timing view
if {$view in {flat constraints}} {
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz] 0]
    }
  }
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $top
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_LIB)

  # Wrap the block in a top with the same ports
  set netlist [open $::env(HANDOFF_NETLIST)]
  set header {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend header $line
    } elseif {[llength $header] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $netlist
  set names {}
  foreach line $header {
    lappend names [string trimright [lindex $line end] ";"]
  }
  set wrapper [open $work/wrapper_$corner.v w]
  puts $wrapper "module handoff_top ([join $names {, }]);"
  puts $wrapper [join $header "\n"]
  set connections [lmap name $names {format ".%s(%s)" $name $name}]
  puts $wrapper "  $top u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper_$corner.v
  link_design handoff_top
}
puts "liberty check: $view view at the $corner corner"

# Time the delivered constraints of one mode as they stand
if {$view eq "constraints"} {
  set sdc $::env(HANDOFF_SDC)
  read_sdc $sdc
  puts [format "liberty check: constraints %s %s setup %.1f hold %.1f" \
    $corner [file tail $sdc] [worst_slack -max] [worst_slack -min]]
  exit
}

# Time every port from the clock pins alone
# Port delays of 0 against ideal clock edges, no uncertainty and no driver, so that a
# setup or hold figure here is the one that the view must carry.
create_clock -name clk -period $::env(HANDOFF_CLK_PERIOD) [get_ports clk]
create_clock -name aclk -period [expr {2 * $::env(HANDOFF_CLK_PERIOD)}] [get_ports aclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]
foreach port [concat $inputs $outputs] {
  set clock [expr {[string match s_axi_* $port] ? "aclk" : "clk"}]
  if {$port in $inputs} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Turn a path's figures into the view's terms
# Setup at an input is data arrival less clock latency plus the register's setup, hold is
# latency less arrival plus hold, and clock-to-output is the arrival at the port.
proc port_figure {port kind} {
  set min_max [expr {$kind in {setup late} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max -sort_by_slack]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max -sort_by_slack]
  }
  if {![llength $ends]} {
    error "liberty check: no $kind path at $port"
  }
  set path_end [lindex $ends 0]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  if {$kind in {late early}} {
    return $arrival
  }
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  set check [sta::time_sta_ui [$path_end margin]]
  if {$kind eq "setup"} {
    return [expr {$arrival - $latency + $check}]
  }
  return [expr {$latency - $arrival + $check}]
}

# Report the insertion delay of each tree
# The mean over the flip-flop clock pins is the point that the port budgets count from, so
# the SRAMs are left out.
if {$view eq "flat"} {
  foreach clock {clk aclk} {
    foreach edge {max min} {
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_${edge}_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
          lappend arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        error "liberty check: no register clock pins on $clock"
      }
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "liberty check: %s %s insertion %s %s sinks %d mean %.1f min %.1f max %.1f" \
        $view $corner $clock [dict get {max late min early} $edge] [llength $arrivals] $mean \
        [lindex $sorted 0] [lindex $sorted end]]
    }
  }
}

# Report each port, with and without the functional SDC's derates
# On the view the 5% derate acts on its delay arcs alone, as it will at the chip, and the
# SRAMs' own derate has no cells to act on.
foreach derate {none ocv} {
  if {$derate eq "ocv"} {
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late 1.05 -cell_delay -net_delay
    if {$view eq "flat"} {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
      set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
    }
  }
  foreach port $inputs {
    foreach kind {setup hold} {
      puts [format "liberty check: %s %s %s %s %s %.1f" $view $corner $derate $port $kind [port_figure $port $kind]]
    }
  }
  foreach port $outputs {
    foreach kind {late early} {
      puts [format "liberty check: %s %s %s %s %s %.1f" $view $corner $derate $port $kind [port_figure $port $kind]]
    }
  }
}
