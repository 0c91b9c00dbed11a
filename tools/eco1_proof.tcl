# ============================================================================
# eco1_proof.tcl : eqcheck of ECO 1 with skip_empty tied low
# ============================================================================
#
# Usage: tclsh tools/eco1_proof.tcl NAME PATCH.. -- RTL_FILES..  (from the
# project root, with OUT, THREADS, ECO_SRC, PROOF_DIR, PROOF_CLOCKS and
# PROOF_BUDGET in the environment; the patches go on top of the copy that
# rtl.patch made in ECO_SRC)

package require json

source flow/settings.tcl

# Exit 1 is kept for a difference, which eco1_tie_proof_case asks for
proc fail {message} {
  puts stderr "eco1_proof.tcl: $message"
  exit 5
}

set separator [lsearch -exact $argv --]
if {$separator < 2 || $separator == [llength $argv] - 1} {
  fail "give a name, the patches, -- and the RTL files"
}
set name      [lindex $argv 0]
set patches   [lrange $argv 1 [expr {$separator - 1}]]
set rtl_files [lrange $argv [expr {$separator + 1}] end]

# eqcheck refuses a path through a symbolic link and inputs in its own folder
if {[file normalize $::env(PROOF_DIR)] ne $::env(PROOF_DIR)} {
  fail "$::env(PROOF_DIR) is not a real path"
}
set work_dir  [file join $::env(PROOF_DIR) $name]
set input_dir [file join $work_dir in]
set source_dir [file join $work_dir src]
file delete -force $work_dir
file mkdir $input_dir $source_dir

# ----------------------------------------------------------------------------
# Proof copy
# ----------------------------------------------------------------------------

set eco_rtl [file join $::env(ECO_SRC) rtl]
if {![file exists [file join $eco_rtl patched]]} {
  fail "$eco_rtl holds no patched copy"
}
file copy $eco_rtl $source_dir

# No fuzz, so that a patch whose lines have moved stops the proof
foreach patch $patches {
  if {[catch {exec patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $source_dir \
                 < [file normalize $patch]} message]} {
    fail "$patch does not apply: $message"
  }
  puts "$name: applied $patch"
}
set proof_files [lmap path $rtl_files {file join $source_dir $path}]

# ----------------------------------------------------------------------------
# References and netlist
# ----------------------------------------------------------------------------

set libraries [lmap lib $slow_libs {file normalize $lib}]
set lib_options [concat {*}[lmap lib $libraries {list --lib $lib}]]

proc reference {files out} {
  global design_top lib_options threads
  if {[catch {exec gatesyn ref --top $design_top {*}$lib_options --threads $threads -o $out \
                 --findings $out.findings {*}$files >@ stdout 2>@ stderr} message]} {
    fail "reference $out: $message"
  }
  set handle [open $out.findings]
  set findings [read $handle]
  close $handle
  if {[regexp -line {^undriven .*} $findings found]} {
    fail "$out: $found"
  }
}

reference $rtl_files [file join $input_dir release.v]
reference $proof_files [file join $input_dir tied.v]

# Registers keep their RTL names and polarity, as in the block's synthesis
set start [clock seconds]
if {[catch {exec gatesyn --top $design_top {*}$lib_options --threads $threads --registers keep \
               --same-polarity --reset rst_n --reset ring_rst_n --stages [file join $input_dir stages] \
               --removed [file join $input_dir removed.tsv] -o [file join $input_dir netlist.v] \
               {*}$proof_files >@ stdout 2>@ stderr} message]} {
  fail "synthesis of the proof copy: $message"
}
puts "$name: netlist in [expr {[clock seconds] - $start}] s"

# Release 1.1's RTL through the same synthesis, for the proof register by
# register
set start [clock seconds]
if {[catch {exec gatesyn --top $design_top {*}$lib_options --threads $threads --registers keep \
               --same-polarity --reset rst_n --reset ring_rst_n --stages [file join $input_dir release_stages] \
               --removed [file join $input_dir release_removed.tsv] -o [file join $input_dir release_netlist.v] \
               {*}$rtl_files >@ stdout 2>@ stderr} message]} {
  fail "synthesis of release 1.1: $message"
}
puts "$name: release 1.1 netlist in [expr {[clock seconds] - $start}] s"

# Register bits that synthesis dropped have no partner in either netlist
proc dropped_registers {path} {
  set handle [open $path]
  set dropped {}
  foreach row [split [read $handle] \n] {
    lassign [split $row \t] register kind reason
    if {$register eq "" || [string match #* $register] || $kind eq "kept"} {
      continue
    }
    dict lappend dropped $reason $register
  }
  close $handle
  return $dropped
}
set dropped [dropped_registers [file join $input_dir removed.tsv]]
dict for {reason registers} $dropped {
  puts "$name: dropped as $reason ([llength $registers]): [join $registers {, }]"
}
set release_dropped [dropped_registers [file join $input_dir release_removed.tsv]]
if {[lsort [concat {*}[dict values $dropped]]] eq [lsort [concat {*}[dict values $release_dropped]]]} {
  puts "$name: release 1.1's synthesis drops the same registers"
} else {
  puts "$name: release 1.1's synthesis drops other registers: [join [dict values $release_dropped] {, }]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Free registers between RTL and netlist, as in the block's own proof, and
# register by register between the two netlists
set templates {}
foreach {claim job} {free tools/eco1_proof.yaml paired tools/eco1_proof_paired.yaml} {
  set handle [open $job]
  dict set templates $claim [read $handle]
  close $handle
}

proc quoted {words} {
  return [join [lmap word $words {string cat ' $word '}] ", "]
}

# Exit 1 is a difference and 2 no answer within the budget. Only 0 passes.
proc check {step claim golden candidate} {
  global work_dir templates design_top libraries threads name
  set job [string map [list \
    @GOLDEN@    $golden \
    @CANDIDATE@ $candidate \
    @TOP@       $design_top \
    @LIBERTY@   [quoted $libraries] \
    @CLOCKS@    [quoted $::env(PROOF_CLOCKS)] \
    @THREADS@   $threads \
    @BUDGET@    $::env(PROOF_BUDGET) \
    @STEP@      $step] [dict get $templates $claim]]
  set handle [open [file join $work_dir $step.yaml] w]
  puts -nonewline $handle $job
  close $handle

  set start [clock seconds]
  set code 0
  if {[catch {exec eqcheck --config $step.yaml >@ stdout 2>@ stderr} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      fail "eqcheck did not run: $message"
    }
    set code [lindex [dict get $options -errorcode] end]
  }
  set seconds [expr {[clock seconds] - $start}]

  set results {0 equivalent 1 different 2 undecided}
  set result [expr {[dict exists $results $code] ? [dict get $results $code] : "refused (exit $code)"}]

  # A report without counts leaves the line short
  set points ""
  catch {
    set handle [open $step.json]
    set report [json::json2dict [read $handle]]
    close $handle
    set stores [dict get $report counted stores]
    set points [format ", %s points, registers %s golden and %s netlist" \
      [dict get $report comparison compare_points_compared] [lindex $stores 0] [lindex $stores 1]]
    set first [lindex [dict get $report comparison differences] 0]
    append points [format ", %s differs after %s frames (%s.vcd)" \
      [dict get $first golden] [dict get $first frames] $step]
  }
  puts "$name $step: $result in $seconds s$points, see [file join $work_dir $step.log]"
  return $code
}

cd $work_dir

# Each netlist against its RTL, then the two netlists register by register,
# then the proof copy's netlist against release 1.1's RTL
if {[check synthesis free in/tied.v in/netlist.v] != 0} {
  fail "the netlist is not proved equal to the proof copy"
}
if {[check release_synthesis free in/release.v in/release_netlist.v] != 0} {
  fail "release 1.1's netlist is not proved equal to its RTL"
}
# A difference found by either proof decides; otherwise the first that did
# not pass
set codes [list [check paired paired in/release_netlist.v in/netlist.v] \
                [check proof free in/release.v in/netlist.v]]
set code [expr {1 in $codes ? 1 : [lindex [lsort -integer -decreasing $codes] 0]}]

if {$code == 0} {
  puts "$name: equal to release 1.1, register by register between the netlists"
} else {
  puts "$name: not proved equal to release 1.1"
}
exit $code
