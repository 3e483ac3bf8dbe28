# ============================================================================
# eco_diff.tcl
# Registers whose next state the ECO changes
# ============================================================================

yosys -import

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(ECO_DIFF_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Gates are read with their functions. Flops, clock gates and macros stay
# black boxes, and are cut open below.
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
blackbox sg13g2_dfrbpq_1
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -lib $lib
}
set file [open $out_dir/clock_gate.v w]
puts $file "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);\nendmodule"
close $file
read_verilog -lib $out_dir/clock_gate.v

# ----------------------------------------------------------------------------
# Base and ECO netlists
# ----------------------------------------------------------------------------

# The ECO's mapped netlist is compared with the base. Its unmapped netlist
# (eco_structure.tcl) is where the patch is cut, because it still has the
# named signals that the mapping folds into the cones that read them.

# A flop is named after its register plus the type that Yosys inferred
# (u_drain.jump_q$_DFF_PN0_). The type can change with the logic in front,
# so it is replaced by one fixed suffix.
foreach {module path} [list base $::env(BASE_NETLIST) eco $::env(ECO_NETLIST) structure $::env(ECO_STRUCTURE)] {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^(\s+sg13g2_dfrbpq_1 \\[^$ ]+)\$_[A-Z0-9_]+ } $text {\1$q } text

  # Each flop's D pin is fed through two inverters of its own. equiv_make
  # gives a port's value to every gate that reads the same net, so without
  # them base logic that shares a net with a changed register's D was
  # proved as if it read the ECO's next state. The graft moves only the pin.
  set lines {}
  set pairs {}
  set index 0
  set in_flop 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+sg13g2_dfrbpq_1 } $line]} {
      set in_flop 1
    }
    if {$in_flop && [regexp {^(\s+\.D\()(.*)(\),?)$} $line -> head net tail]} {
      lappend pairs "  sg13g2_inv_1 _d_pin_${index}_a_ (.A($net), .Y(_d_pin_${index}_n_));"
      lappend pairs "  sg13g2_inv_1 _d_pin_${index}_b_ (.A(_d_pin_${index}_n_), .Y(_d_pin_${index}_d_));"
      set line "${head}_d_pin_${index}_d_$tail"
      incr index
    }
    if {[string match {*);*} $line]} {
      set in_flop 0
    }
    lappend lines $line
  }
  set text [join $lines "\n"]
  set end [string last "endmodule" $text]
  set text "[string range $text 0 [expr {$end - 1}]][join $pairs "\n"]\n[string range $text $end end]"

  set file [open $out_dir/$module.v w]
  puts -nonewline $file $text
  close $file
  read_verilog $out_dir/$module.v
  yosys rename $::env(DESIGN) $module
}
hierarchy -check
flatten base eco structure

# Every flop, clock gate and macro becomes ports named INSTANCE.PIN, so that
# each register's next state is an output and its value an input.
set cut_cells {t:sg13g2_dfrbpq_1 t:sg13g2_slgcp_1 t:RM_*}
foreach module {base eco structure} {
  expose -evert {*}[lmap type $cut_cells {string cat $module/ $type}]
}
yosys rename -hide w:_*
opt_clean

# ----------------------------------------------------------------------------
# New and removed registers
# ----------------------------------------------------------------------------

proc port_names {module} {
  set names [dict create]
  foreach line [split [string trim [tee -q -s result.string select -list $module/x:*]] "\n"] {
    dict set names [string range $line [string length $module/] end] 1
  }
  return $names
}
set base_ports [port_names base]
set eco_ports  [port_names eco]

# The output pin of a register that exists on one side only is given to
# the other side as an unconnected input, and its input pins are dropped.
set new_cells {}
set removed_cells {}
foreach {module other ports other_ports} [list eco base $eco_ports $base_ports base eco $base_ports $eco_ports] {
  foreach name [dict keys $ports] {
    if {[dict exists $other_ports $name]} continue
    regexp {^(.*)\.[^.]+$} $name -> cell
    if {$module eq "eco"} {
      lappend new_cells $cell
    } else {
      lappend removed_cells $cell
    }
    if {[regexp {\.(Q|GCLK|A_DOUT)$} $name]} {
      yosys add -input $name 1 $other
    } else {
      yosys delete -port $module/$name
    }
  }
}

# ----------------------------------------------------------------------------
# Equivalence, register by register
# ----------------------------------------------------------------------------

# Named wires that both netlists keep, and that the routed database still
# holds, are cut points too. A proved one can stand in for its cone, and
# one that differs is rebuilt from the ECO netlist and takes over its
# loads, base logic included. Every other point is proved with the cut
# points at their values in the ECO netlist, which holds once the
# differing ones are rebuilt.
set file [open $::env(ECO_DATABASE_NETS)]
set database_nets [dict create]
foreach name [split [read $file] "\n"] {
  dict set database_nets $name 1
}
close $file
set file [open $out_dir/hidden.sel w]
foreach module {base eco structure} {
  foreach line [split [string trim [tee -q -s result.string select -list $module/w:* $module/x:* %d]] "\n"] {
    if {![dict exists $database_nets [string range $line [string length $module/] end]]} {
      puts $file $line
    }
  }
}
close $file
select -read $out_dir/hidden.sel
yosys rename -hide
select -clear
opt_clean
yosys rename structure patch
design -save split

# The ECO netlist goes in as gold, because the solver gives the output of
# an unproven equivalence cell its gold value. With the base as gold, a point
# read through a differing cut point was proved against the base's value
# of that point, which the graft replaces.
equiv_make eco base equiv
hierarchy -top equiv
equiv_simple
tee -q -o $out_dir/equiv_status.txt equiv_status
set file [open $out_dir/equiv_status.txt]
set text [read $file]
close $file
set points {}
set inner {}
foreach {- name} [regexp -all -inline -line {Unproven \$equiv \S+ \\(\S+)_gold } $text] {
  regsub {\[\d+\]$} $name {} bare
  if {[dict exists $base_ports $bare] || [dict exists $eco_ports $bare]} {
    lappend points $name
  } else {
    lappend inner $name
  }
}
puts "eco diff: [llength $points] pins and [llength $inner] nets changed"
design -load split

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Names of wires that both sides keep, ports aside: proved equal, and free
# to stand in for their cones.
proc wire_names {module} {
  set names [dict create]
  foreach line [split [string trim [tee -q -s result.string select -list $module/w:* $module/x:* %d]] "\n"] {
    dict set names [string range $line [string length $module/] end] 1
  }
  return $names
}
set base_wires [wire_names base]
set file [open $out_dir/eco_diff.txt w]
foreach name [lsort $points] {
  puts $file "changed $name"
}
foreach name [lsort $inner] {
  puts $file "net $name"
}
foreach name [lsort -unique $new_cells] {
  puts $file "new $name"
}
foreach name [lsort -unique $removed_cells] {
  puts $file "removed $name"
}
close $file

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The logic behind the changed pins and nets, cut at the proved nets (as
# NAME@i) and at the registers, is mapped for area.
set file [open $out_dir/cut.sel w]
foreach name [lsort [dict keys [wire_names eco]]] {
  if {[dict exists $base_wires $name] && $name ni $inner} {
    puts $file "patch/$name"
  }
}
close $file
select -read $out_dir/cut.sel
expose -cut -sep @
select -clear

set file [open $out_dir/inner.sel w]
foreach name $inner {
  puts $file "patch/$name"
}
close $file
select -read $out_dir/inner.sel
expose -sep @
select -clear

set wanted [dict create]
foreach name [concat $points $inner] {
  regsub {\[\d+\]$} $name {} bare
  dict set wanted $name 1
  dict set wanted $bare 1
}
foreach cell $new_cells {
  dict set wanted $cell.D 1
}
set file [open $out_dir/unwanted.sel w]
foreach line [split [string trim [tee -q -s result.string select -list patch/o:*]] "\n"] {
  set name [string range $line [string length patch/] end]
  if {![dict exists $wanted $name]} {
    puts $file $line
  }
}
close $file
select -read $out_dir/unwanted.sel
delete -port
select -clear

# every changed pin and net is in the unmapped netlist
set outputs [port_names patch]
foreach name [concat $points $inner] {
  regsub {\[\d+\]$} $name {} bare
  if {![dict exists $outputs $name] && ![dict exists $outputs $bare]} {
    error "eco diff: $name is not a net of the unmapped ECO netlist"
  }
}
hierarchy -top patch
opt_clean -purge
techmap
opt -fast -purge

set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_tiehi sg13g2_tielo sg13g2_buf_16 sg13g2_inv_16
}
abc -liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
setundef -zero
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
tee -q -o $out_dir/patch_stat.txt stat
write_verilog -noexpr -noattr -nohex -nodec -selected $out_dir/patch.v
