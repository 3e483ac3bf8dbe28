# ============================================================================
# clock_report.tcl
# Macro clock advance, tree figures, SRAM input hold and the clock targets
# ============================================================================

# Sourced by the flow, it only defines the procedures and tables. Run alone, as
#   INPUT=build/rmc_top/7_route.odb [SPEF=...] [CLOCK_LIMITS=...] \
#     openroad -exit -no_init scripts/clock_report.tcl
# it loads the database with the flow's corners, prints the report and
# judges the clock targets at its end. It exits 1 on a missed target and 2
# on a figure that it cannot compute. CLOCK_LIMITS holds pairs of a limit's
# name and a value in ns (names as in clock_limits below), which replace
# those limits.

# ----------------------------------------------------------------------------
# Arrival and slack by corner
# ----------------------------------------------------------------------------

# Clock arrival of the rising edge at a pin, in seconds, at one corner.
proc pin_clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    error "no propagated clock arrival at [get_full_name $pin] at corner $corner"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Mean of the rising edge's earliest and latest clock arrival at a pin, in
# ns, at one corner
proc pin_clock_mid {pin corner} {
  return [expr {([pin_clock_arrival $pin $corner min] + [pin_clock_arrival $pin $corner max]) / 2e-9}]
}

# the same at the slow corner, where the macro clock advance is set
proc clock_mid {pin} {
  return [pin_clock_mid $pin slow]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $::sram_masters} continue
    lappend pins $pin
  }
  return $pins
}

# Clock pin of the register that launches a path, whose startpoint the
# timer gives as the output pin.
proc launch_clock_pin {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_register_clock] == 1} {
    return $start
  }
  set cell [get_cells -quiet -of_objects $start]
  if {$cell eq ""} {
    return ""
  }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}

# Clock pins of the registers that launch paths to the ports given or
# capture paths from them, at one corner
proc port_clock_pins {ports corner} {
  set pins {}
  foreach end [find_timing_paths -to $ports -path_delay max -scenes $corner \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [launch_clock_pin $end]
  }
  foreach end [find_timing_paths -from $ports -path_delay max -scenes $corner \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint_clock_pin]
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    if {$pin ne "" && [get_property $pin is_register_clock] == 1} {
      lappend registers $pin
    }
  }
  return $registers
}

proc register_clock_mean {clock corner side} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set total [expr {$total + [pin_clock_arrival $pin $corner $side]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Worst slew of the rising and falling edge at the pins given, in ns, at
# one corner
proc worst_pin_slew {pins corner} {
  set scenes [list [sta::find_scene $corner]]
  set to_ns [expr {[sta::unit_scale time] / 1e-9}]
  set worst ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 6]
      if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin] at corner $corner"
      }
      set slew [expr {$slew * $to_ns}]
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst eq ""} {
    error "no pins for the clock-pin slew at corner $corner"
  }
  return $worst
}

proc worst_corner_slack {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]
}

proc total_corner_slack {corner side} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e9}]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Delay cells and a buffer for the macro clock feeds, each with the time it
# adds at the slow corner (ns), longest first
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}

# the same with sg13g2_buf_1, the shortest trim of the tree
set clock_trim_cells [concat $clock_delay_cells {sg13g2_buf_1 0.08}]

# port patterns by die edge
set port_edges {
  west  {acq_valid acq_trigger acq_data[*] acq_stop}
  east  {dfi_*}
  north {host_*}
  south {axi_* irq}
}

# Limits of the clock targets in ns: the table of doc/spec.rst, section
# 2.1 (spread, advance, clk_reg offset and slew), and the clk_core mean
# insertion delay
set clock_limits {
  spread        0.4
  advance_least 0.4
  advance_most  0.6
  reg_offset    0.03
  slew          0.15
  insertion     2.5
}

# clock_limits with the pairs of CLOCK_LIMITS in place of its own
proc clock_limits {} {
  set limits $::clock_limits
  if {[info exists ::env(CLOCK_LIMITS)]} {
    if {[catch {dict size $::env(CLOCK_LIMITS)}]} {
      error "CLOCK_LIMITS is no list of names and values: $::env(CLOCK_LIMITS)"
    }
    dict for {name value} $::env(CLOCK_LIMITS) {
      if {![dict exists $limits $name]} {
        error "CLOCK_LIMITS names $name, which is none of [dict keys $limits]"
      }
      if {![string is double -strict $value]} {
        error "CLOCK_LIMITS gives $name the value $value, which is no number"
      }
      dict set limits $name $value
    }
  }
  return $limits
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Writes the report to a file, or to stdout for "-", and returns the
# targets that it missed. A figure that it cannot compute stops it with an
# error before the targets are judged.
proc write_clock_report {filename} {
  set block [ord::get_db_block]
  set limits [clock_limits]
  sta::worst_slack_cmd max
  set out [expr {$filename eq "-" ? "stdout" : [open $filename w]}]

  set macro_pins {}
  set input_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_pins [get_pins [$inst getName]/A_CLK]
    foreach iterm [$inst getITerms] {
      if {[regexp {^A_(DIN|ADDR)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend input_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    error "no macro clock pins"
  }
  set register_pins [dict create]
  foreach clock {clk_core clk_reg} {
    dict set register_pins $clock [register_clock_pins $clock]
    if {[llength [dict get $register_pins $clock]] == 0} {
      error "no $clock registers"
    }
  }

  # figures that the targets are judged on, by corner and name
  set figures [dict create]

  puts $out [format "%-8s %-40s %10s" corner figure ns]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_reg} {
      set arrivals {}
      foreach pin [dict get $register_pins $clock] {
        lappend arrivals [pin_clock_mid $pin $corner]
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $out [format "%-8s %-40s %10.3f" $corner "$clock mean insertion delay" $mean]
      puts $out [format "%-8s %-40s %10.3f" $corner "$clock insertion delay, least" $low]
      puts $out [format "%-8s %-40s %10.3f" $corner "$clock insertion delay, most" $high]
      puts $out [format "%-8s %-40s %10.3f" $corner "$clock register arrival spread" [expr {$high - $low}]]
      dict set figures $corner $clock mean $mean
      dict set figures $corner $clock spread [expr {$high - $low}]
      if {$clock eq "clk_core"} {
        set register_mean $mean
      }
    }

    set macro_arrivals {}
    foreach pin $macro_pins {
      lappend macro_arrivals [pin_clock_mid $pin $corner]
    }
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    set advance_least [expr {$register_mean - [tcl::mathfunc::max {*}$macro_arrivals]}]
    set advance_most [expr {$register_mean - [tcl::mathfunc::min {*}$macro_arrivals]}]
    puts $out [format "%-8s %-40s %10.3f" $corner "macro clock arrival, mean" $macro_mean]
    puts $out [format "%-8s %-40s %10.3f" $corner "macro clock advance, mean" [expr {$register_mean - $macro_mean}]]
    puts $out [format "%-8s %-40s %10.3f" $corner "macro clock advance, least" $advance_least]
    puts $out [format "%-8s %-40s %10.3f" $corner "macro clock advance, most" $advance_most]
    dict set figures $corner advance_least $advance_least
    dict set figures $corner advance_most $advance_most

    set slacks {}
    set ends [find_timing_paths -to $input_pins -path_delay min -scenes $corner \
                -group_path_count [llength $input_pins] -endpoint_path_count 1]
    foreach end $ends {
      lappend slacks [expr {[$end slack] * 1e9}]
    }
    if {[llength $slacks] == 0} {
      error "no hold paths to the macro DIN and ADDR pins at corner $corner"
    }
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr failing
      }
    }
    puts $out [format "%-8s %-40s %10.3f" $corner "hold slack at macro DIN and ADDR, worst" [tcl::mathfunc::min {*}$slacks]]
    puts $out [format "%-8s %-40s %10d" $corner "macro DIN and ADDR pins failing hold" $failing]
  }

  # crossing registers, launch to capture, both directions
  foreach corner {slow fast} {
    foreach {from to} {clk_core clk_reg clk_reg clk_core} {
      set errors {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                     -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
        set start_pin [launch_clock_pin $end]
        set end_pin [get_property $end endpoint_clock_pin]
        if {$start_pin eq "" || $end_pin eq ""} continue
        lappend errors [expr {([pin_clock_arrival $end_pin $corner max] - [pin_clock_arrival $start_pin $corner max]) * 1e9}]
      }
      if {[llength $errors] == 0} {
        error "no register paths from $from to $to at corner $corner"
      }
      set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
      set worst [tcl::mathfunc::max {*}[lmap value $errors {expr {abs($value)}}]]
      puts $out [format "%-8s %-40s %10.3f" $corner "phase error $from to $to, mean" $mean]
      puts $out [format "%-8s %-40s %10.3f" $corner "phase error $from to $to, worst" $worst]
      puts $out [format "%-8s %-40s %10d" $corner "register paths $from to $to" [llength $errors]]
    }
  }

  # port registers by die edge, against their clock's mean arrival
  foreach corner {slow fast} {
    foreach clock {clk_core clk_reg} {
      set arrivals {}
      foreach pin [dict get $register_pins $clock] {
        lappend arrivals [pin_clock_arrival $pin $corner max]
      }
      set clock_mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    foreach {edge patterns} $::port_edges {
      set offsets {}
      foreach pin [port_clock_pins [get_ports $patterns] $corner] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        lappend offsets [expr {([pin_clock_arrival $pin $corner max] - $clock_mean($clock)) * 1e9}]
      }
      if {[llength $offsets] == 0} {
        error "no port registers on the $edge edge at corner $corner"
      }
      puts $out [format "%-8s %-40s %10.3f" $corner "$edge port registers from mean, least" [tcl::mathfunc::min {*}$offsets]]
      puts $out [format "%-8s %-40s %10.3f" $corner "$edge port registers from mean, most" [tcl::mathfunc::max {*}$offsets]]
      puts $out [format "%-8s %-40s %10d" $corner "$edge port registers" [llength $offsets]]
    }
  }

  set delay_cells 0
  foreach pin $input_pins {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver ne "" && [string match sg13g2_dlygate* [[[$driver instance] cell] name]]} {
      incr delay_cells
    }
  }
  puts $out [format "%-8s %-40s %10d" all "macro DIN and ADDR pins behind a delay cell" $delay_cells]
  puts $out [format "%-8s %-40s %10d" all "macro DIN and ADDR pins" [llength $input_pins]]

  # clock pins of every register and macro
  set clock_pins [concat [dict get $register_pins clk_core] [dict get $register_pins clk_reg] $macro_pins]
  foreach corner {slow fast} {
    dict set figures $corner slew [worst_pin_slew $clock_pins $corner]
  }

  # Targets, each beside its limit. A line is judged only once every
  # figure is computed, so that no target reads as met on a report that
  # stopped.
  set targets [list \
    slow "clk_core register arrival spread" [dict get $figures slow clk_core spread] "at most" spread \
    slow "macro clock advance, every macro, least" [dict get $figures slow advance_least] "at least" advance_least \
    slow "macro clock advance, every macro, most" [dict get $figures slow advance_most] "at most" advance_most \
    slow "clk_reg mean arrival from clk_core's" \
      [expr {[dict get $figures slow clk_reg mean] - [dict get $figures slow clk_core mean]}] within reg_offset \
    slow "clock-pin slew, every register and macro" [dict get $figures slow slew] below slew \
    fast "clock-pin slew, every register and macro" [dict get $figures fast slew] below slew \
    slow "clk_core mean insertion delay" [dict get $figures slow clk_core mean] "at most" insertion]
  set misses {}
  puts $out [format "\n%-8s %-8s %-40s %10s  %-8s %7s  %s" target corner figure ns limit ns result]
  foreach {corner label value relation name} $targets {
    set limit [dict get $limits $name]
    switch -- $relation {
      "at most"  { set met [expr {$value <= $limit}] }
      "at least" { set met [expr {$value >= $limit}] }
      below      { set met [expr {$value < $limit}] }
      within     { set met [expr {abs($value) <= $limit}] }
    }
    puts $out [format "%-8s %-8s %-40s %10.3f  %-8s %7.3f  %s" target $corner $label $value $relation $limit \
      [expr {$met ? "pass" : "MISS"}]]
    if {!$met} {
      lappend misses "$label ($corner)"
    }
  }
  if {[llength $misses] > 0} {
    puts $out "clock_report: MISSED [join $misses {, }]"
  } else {
    puts $out "clock_report: PASS"
  }
  if {$out ne "stdout"} {
    close $out
  }
  return $misses
}

# ----------------------------------------------------------------------------
# Alone
# ----------------------------------------------------------------------------

if {[info exists ::env(INPUT)] && [[ord::get_db] getChip] eq "NULL"} {
  set script_dir [file dirname [file normalize [info script]]]
  if {[catch {
    set ::env(FLOW_DIR) [file join [file dirname $script_dir] flow]
    source $::env(FLOW_DIR)/common.tcl
    set ::clock_tree_built 1
    if {[info exists ::env(SDC)]} {
      read_sdc $::env(SDC)
    } else {
      read_sdc [file join [file dirname $script_dir] flow sdc rmc_top.sdc]
    }
    if {[info exists ::env(SPEF)]} {
      foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
      }
    } else {
      estimate_parasitics -placement
    }
    set misses [write_clock_report -]
  } message]} {
    puts "clock_report: ERROR $message"
    exit 2
  }
  if {[llength $misses] > 0} {
    exit 1
  }
}
