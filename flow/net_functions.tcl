# Net functions over registers

# A function of k registers is held as a truth table: an integer of 2^k bits, bit i being
# the value for the assignment whose binary index is i. Register j is 1 where bit j of the
# index is 1.

# Give the mask and the variable patterns of a table of count inputs
proc truth_patterns {count} {
  set size [expr {1 << $count}]
  set mask [expr {(1 << $size) - 1}]
  set patterns {}
  for {set index 0} {$index < $count} {incr index} {
    set run [expr {1 << $index}]
    set pattern [expr {((1 << $run) - 1) << $run}]
    for {set period [expr {2 * $run}]} {$period < $size} {set period [expr {2 * $period}]} {
      set pattern [expr {$pattern | ($pattern << $period)}]
    }
    lappend patterns $pattern
  }
  list $mask $patterns
}

# Give a master's output functions as Tcl expressions over value(PIN)
# The Liberty function of each output is used. A master with an output that refers to
# anything but its own inputs (a flop's state, a clock gate, a macro) gives an empty list.
proc master_functions {master} {
  global master_function_cache
  set name [$master getName]
  if {[info exists master_function_cache($name)]} {
    return $master_function_cache($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {lappend outputs [$mterm getName]}
    }
  }
  set functions {}
  foreach output $outputs {
    set lib_pin [lindex [get_lib_pins -quiet */$name/$output] 0]
    set text ""
    if {$lib_pin ne ""} {
      set text [get_property $lib_pin function]
    }
    set known 1
    foreach word [regexp -all -inline {[A-Za-z_]\w*} $text] {
      if {$word ni $inputs} {
        set known 0
      }
    }
    if {$text eq "" || !$known || ![regexp {^[\w\s!*+^()]+$} $text]} {
      set functions {}
      break
    }
    regsub -all {[A-Za-z_]\w*} $text {$value(&)} body
    regsub -all {\m1\M} [string map {! ~ * & + |} $body] {$mask} body
    lappend functions $output "($body) & \$mask"
  }
  set master_function_cache($name) $functions
  return $functions
}

# Tell registers, clock gates and macros apart from logic
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[llength [master_functions $master]]} {
    return logic
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell ne "" && [get_property $cell is_clock_gate]} {
    return clock_gate
  }
  return register
}

# Give the values of a cell's outputs, or nothing while an input is unknown
proc cell_values {inst values mask} {
  set functions [master_functions [$inst getMaster]]
  if {![llength $functions]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $values [$net getName]]} {
      return {}
    }
    set value([[$iterm getMTerm] getName]) [dict get $values [$net getName]]
  }
  set result {}
  foreach {output body} $functions {
    set net [[$inst findITerm $output] getNet]
    if {$net ne "NULL"} {
      lappend result [$net getName] [expr $body]
    }
  }
  return $result
}

# Give the tie cells' nets with their constant
proc tie_nets {} {
  global tie_net_cache block
  if {[info exists tie_net_cache]} {
    return $tie_net_cache
  }
  set tie_net_cache {}
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set mask 1
    foreach {output body} [master_functions [$inst getMaster]] {
      set net [[$inst findITerm $output] getNet]
      if {$net ne "NULL"} {
        lappend tie_net_cache [$net getName] [expr $body]
      }
    }
  }
  return $tie_net_cache
}

# Give the value of every net that is a function of the seed nets alone
# The seeds map net names to values. Spare cells take part only once the patch uses them.
proc net_values {seeds mask} {
  global block used
  set values $seeds
  foreach {name constant} [tie_nets] {
    if {![dict exists $values $name]} {
      dict set values $name [expr {$constant ? $mask : 0}]
    }
  }
  set done [dict create]
  set todo [dict keys $values]
  while {[llength $todo]} {
    set todo [lassign $todo name]
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict exists $done $inst_name]} continue
      if {[string match spare_* $inst_name] && $inst_name ni $used} continue
      set outputs [cell_values $inst $values $mask]
      if {![llength $outputs]} continue
      dict set done $inst_name 1
      foreach {output value} $outputs {
        if {![dict exists $values $output]} {
          dict set values $output $value
          lappend todo $output
        }
      }
    }
  }
  return $values
}

# Give the values of every net that is a function of the given registers
# variables lists a name and a register instance for each input; the result holds the
# mask, each name's pattern and the net values.
proc register_functions {variables {extra {}}} {
  set names [concat [dict keys $variables] $extra]
  lassign [truth_patterns [llength $names]] mask patterns
  set seeds [dict create]
  set inputs [dict create]
  foreach name $names pattern $patterns {
    dict set inputs $name $pattern
    if {[dict exists $variables $name]} {
      set qn [[[dict get $variables $name] findITerm QN] getNet]
      dict set seeds [$qn getName] [expr {~$pattern & $mask}]
    }
  }
  list $mask $inputs $seeds
}

# Evaluate an expression over named patterns
proc evaluate {inputs mask expression} {
  dict with inputs {}
  expr "($expression) & \$mask"
}

# Give the nets whose value is the target or its inverse, as {net inverted}
# Nets driven by spare cells are left out, so that only base nets are found.
proc nets_with_value {values mask target} {
  global block
  set inverse [expr {~$target & $mask}]
  set found {}
  dict for {name value} $values {
    if {$value != $target && $value != $inverse} continue
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
    lappend found [list $net [expr {$value == $inverse}]]
  }
  return $found
}

# Give the strongest net of a polarity from a list of {net inverted}
# A net driven by a hold buffer is a late copy and is taken only when nothing else is left.
proc strongest_net {entries inverted} {
  set best ""
  set best_rank {}
  foreach entry $entries {
    lassign $entry net polarity
    if {$polarity != $inverted} continue
    set driver [[$net getFirstOutput] getInst]
    set size 0
    regexp {x(\d+)} [[$driver getMaster] getName] -> size
    set rank [list [expr {![string match hold* [$driver getName]]}] $size [expr {-[llength [$net getITerms]]}]]
    if {$best eq "" || [compare_ranks $rank $best_rank] > 0} {
      set best $net
      set best_rank $rank
    }
  }
  return $best
}

# Compare two ranks, first figure first
proc compare_ranks {first second} {
  foreach a $first b $second {
    if {$a > $b} {return 1}
    if {$a < $b} {return -1}
  }
  return 0
}
