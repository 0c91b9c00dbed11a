# ============================================================================
# induct.tcl : k-induction of a mutant against the RTL with SymbiYosys
# ============================================================================
#
# Sourced by prove.tcl once the mutated copy and the wrapper are written.

lassign $hints_file checker_file
set checker_module [file rootname [file tail $checker_file]]
set checker_params [lmap setting [lrange $hints_file 1 end] {
  lassign [split $setting =] key value
  string cat .$key ($value)
}]

# ----------------------------------------------------------------------------
# Flat copies
# ----------------------------------------------------------------------------

# Every register becomes a port, so that the miter can couple and compare
# the two copies register by register.
#
# Each clock gate becomes the clock enable of its registers, so that the
# proof runs on the one clock. The checks stop the copy if a register is
# left on another clock or a gate latch drives anything but its gate.
set icg_model [file join $proof_tools icg_model.sv]

# The scanner reads the summary only through its search vector, which is
# cut like a register. Copy b then reads the vector of copy a, and the
# miter proves the two vectors equal in every cycle.
set cut_wires {u_scanner.search_vector}

proc flat_copy {files copy} {
  global icg_model pair_top input_dir cut_wires
  set script [file join $input_dir $copy.ys]
  set latch_readers {t:$dlatch %co2 t:$dlatch t:$and %u w:* %u %d}
  set readers_file [file join $input_dir $copy.latch_readers]
  set handle [open $script w]
  puts $handle "read_slang $icg_model [join $files] --top $pair_top
hierarchy -top $pair_top
proc
flatten
opt_clean
formalff -declockgate
select -assert-none t:\$dff t:\$dffe %u %x:+\[CLK\] t:* %d w:clk %d
tee -q -o $readers_file printattrs $latch_readers
select -assert-none $latch_readers
delete t:\$dlatch %co2 t:\$dlatch t:\$and %u %i
opt_clean
expose -dff -cut
expose -cut [join [lmap wire $cut_wires {string cat w:$wire}]]
hierarchy -top $pair_top
rename $pair_top pair_$copy
tee -q -o [file join $input_dir $copy.ports] portlist
write_rtlil [file join $input_dir $copy.il]"
  close $handle
  if {[catch {exec yosys -m slang -q -l [file join $input_dir $copy.yosys.log] -s $script} message]} {
    set readers {}
    if {[file exists $readers_file]} {
      set handle [open $readers_file]
      foreach {- place} [regexp -all -inline {src="([^"]+)"} [read $handle]] {
        lappend readers [file tail $place]
      }
      close $handle
    }
    if {[llength $readers]} {
      fail "flat copy $copy: a clock-gate latch drives more than its gate, read at [join $readers {, }]"
    }
    fail "flat copy $copy: $message"
  }
  set handle [open [file join $input_dir $copy.ports]]
  set ports {}
  foreach row [split [read $handle] \n] {
    if {[regexp {^(input|output) \[(\d+):(\d+)\] (\S+)$} $row - direction high low port]} {
      lappend ports [list $direction [expr {$high - $low + 1}] $port]
    }
  }
  close $handle
  return $ports
}

set original_ports [flat_copy [concat $rtl_files [list $pair_file]] original]
set mutant_ports [flat_copy [concat $mutant_files [list $pair_file]] mutant]
if {$original_ports ne $mutant_ports} {
  fail "the two copies have different registers"
}

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Registers of copy a that the invariant reads
set watched {
  active      u_scanner.active
  busy        u_scanner.busy
  draining    u_scanner.draining
  pick_valid  u_scanner.pick_valid
  pick_pos    u_scanner.pick_pos
  look_valid  u_scanner.look_valid
  look_group  u_scanner.look_group
  search_mask u_scanner.search_mask
  summary     u_bitmap.summary
}
set summary_port u_bitmap.summary

# Each register is cut at its output, R being the register and R.i the
# value that the logic reads. Both copies read the registers of copy a,
# except the summary, so their common logic merges. The registers of copy b
# are only compared with those of copy a, which is enough because equal
# registers in every cycle mean that copy b read its own values.
set port_names [lmap port $original_ports {lindex $port 2}]

set declarations {}
set connections {}
set initial_rules {}
set rules {}
set inputs {}
set index 0
foreach port $original_ports {
  lassign $port direction width port_name
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input"} {
    if {[string match *.i $port_name] && [string range $port_name 0 end-2] in $port_names} {
      continue
    }
    if {$port_name eq "scan_en"} {
      lappend connections [list $port_name 1'b0 1'b0]
      continue
    }
    lappend inputs $port_name
    lappend declarations "  input  logic $range$port_name;"
    lappend connections [list $port_name $port_name $port_name]
    continue
  }
  set net signal_$index
  incr index
  lappend declarations "  logic $range$net\_a;" "  logic $range$net\_b;"
  lappend connections [list $port_name $net\_a $net\_b]
  if {"$port_name.i" ni $port_names} {
    lappend rules "      assert ($net\_a == $net\_b);"
    continue
  }
  set read_b [expr {$port_name eq $summary_port ? "$net\_b" : "$net\_a"}]
  lappend connections [list $port_name.i $net\_a $read_b]
  if {$port_name ni $cut_wires} {
    lappend initial_rules "      assume ($net\_a == $net\_b);"
  }
  if {$port_name ne $summary_port} {
    lappend rules "      assert ($net\_a == $net\_b);"
  }
  set register_net($port_name) $net
}

proc instance {module copy} {
  global connections
  set column [expr {$copy eq "a" ? 1 : 2}]
  set pins [lmap row $connections {
    string cat "    .\\[lindex $row 0] ([lindex $row $column])"
  }]
  return "  $module u_$copy (\n[join $pins ,\n]\n  );"
}

foreach wire $cut_wires {
  if {![info exists register_net($wire)]} {
    fail "no wire $wire to cut in the flat copy"
  }
}

set checker_pins {}
foreach {pin register} $watched {
  if {![info exists register_net($register)]} {
    fail "no register $register in the flat copy"
  }
  lappend checker_pins "    .a_$pin ($register_net($register)_a)"
}
lappend checker_pins "    .b_summary ($register_net($summary_port)_b)"

set miter_file [file join $input_dir mutant_miter.sv]
set handle [open $miter_file w]
puts $handle "module mutant_miter ([join $inputs {, }]);
[join $declarations \n]

[instance pair_original a]

[instance pair_mutant b]

  // Both copies power up alike and take one reset edge
  always @* begin
    if (\$initstate) begin
      assume (core_reset);
[join $initial_rules \n]
    end else begin
[join $rules \n]
    end
  end

  $checker_module #([join $checker_params {, }]) u_check (
[join $checker_pins ,\n]
  );

endmodule"
close $handle

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The induction closes in one step. The base case runs to step 4 so that
# it reaches step 3, where margin_26 fails.
set induction_depth 5

set sby_file [file join $work_dir induction.sby]
set handle [open $sby_file w]
puts $handle "\[options\]
mode prove
depth $induction_depth
multiclock off
timeout $::env(PROOF_BUDGET)

\[engines\]
smtbmc yices

\[script\]
read_rtlil original.il
read_rtlil mutant.il
read_verilog -formal -sv $checker_module.sv
read_verilog -formal -sv mutant_miter.sv
prep -flatten -top mutant_miter

\[files\]
[file join $input_dir original.il]
[file join $input_dir mutant.il]
[file normalize [file join $proof_tools $checker_file]]
$miter_file"
close $handle

cd $work_dir
set start [clock seconds]
catch {exec sby -f induction.sby >@ stdout 2>@ stderr}
set status_file [file join $work_dir induction status]
if {![file exists $status_file]} {
  fail "sby wrote no status"
}
set handle [open $status_file]
set status [lindex [read $handle] 0]
close $handle
puts "induction: $status in [expr {[clock seconds] - $start}] s, see [file join $work_dir induction logfile.txt]"

# A failed assertion in the base case is a trace from the reset
switch -- $status {
  PASS {
    puts "mutant $name: equivalent to the RTL"
    exit 0
  }
  FAIL {
    puts "mutant $name: not proved, a trace from the reset fails"
    exit 1
  }
  default {
    puts "mutant $name: not proved"
    exit 2
  }
}
