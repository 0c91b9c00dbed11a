# ============================================================================
# g1000_proof.tcl : eqcheck of the 1 GHz grade against release 1.2
# ============================================================================
#
# Usage: tclsh tools/g1000_proof.tcl NAME [PATCH..] -- RTL_FILES..  (from the
# project root; the files are named as in design.json, and the patches go on
# a copy of the grade's RTL)

package require json

source flow/settings.tcl

# Exit 1 is kept for a difference and 2 for no answer
proc fail {message} {
  puts stderr "g1000_proof.tcl: $message"
  puts "$::name: not run, $message"
  exit 5
}

set name g1000_proof
set separator [lsearch -exact $argv --]
if {$separator < 1 || $separator == [llength $argv] - 1} {
  fail "give a name, the patches, -- and the RTL files"
}
set name      [lindex $argv 0]
set patches   [lrange $argv 1 [expr {$separator - 1}]]
set rtl_files [lrange $argv [expr {$separator + 1}] end]

foreach variable {RELEASE_SRC GRADE_SRC PROOF_DIR PROOF_CLOCKS PROOF_CONSTANTS PROOF_BUDGET} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
if {[file normalize $::env(PROOF_DIR)] ne $::env(PROOF_DIR)} {
  fail "$::env(PROOF_DIR) is not a real path"
}
set work_dir   [file join $::env(PROOF_DIR) $name]
set input_dir  [file join $work_dir in]
set source_dir [file join $work_dir src]
file delete -force $work_dir
file mkdir $input_dir $source_dir

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach {label root} [list "release 1.2" $::env(RELEASE_SRC) grade $::env(GRADE_SRC)] {
  if {![file exists [file join $root rtl patched]]} {
    fail "[file join $root rtl] holds no patched copy of $label"
  }
}
set release_files [lmap path $rtl_files {file normalize [file join $::env(RELEASE_SRC) $path]}]

file copy [file join $::env(GRADE_SRC) rtl] $source_dir

# No fuzz, so that a patch whose lines have moved stops the proof
foreach patch $patches {
  if {[catch {exec patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $source_dir \
                 < [file normalize $patch]} message]} {
    fail "$patch does not apply: $message"
  }
  puts "$name: applied $patch"
}
set grade_files [lmap path $rtl_files {file join $source_dir $path}]

# A proof between identical files would say nothing about the grade
set changed {}
foreach path $rtl_files release $release_files grade $grade_files {
  if {[catch {exec cmp -s $release $grade}]} {
    lappend changed $path
  }
}
if {![llength $changed]} {
  fail "the grade's RTL is identical to release 1.2's"
}
puts "$name: files that differ from release 1.2: [join $changed {, }]"

# ----------------------------------------------------------------------------
# References and netlists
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

reference $release_files [file join $input_dir release.v]
reference $grade_files [file join $input_dir grade.v]

# Registers keep their RTL names and polarity, as in the block's synthesis,
# so that the two netlists pair register by register
proc synthesize {label files prefix} {
  global design_top lib_options threads input_dir name
  set start [clock seconds]
  if {[catch {exec gatesyn --top $design_top {*}$lib_options --threads $threads --registers keep \
                 --same-polarity --reset rst_n --reset ring_rst_n \
                 --stages [file join $input_dir ${prefix}stages] \
                 --removed [file join $input_dir ${prefix}removed.tsv] \
                 -o [file join $input_dir ${prefix}netlist.v] {*}$files >@ stdout 2>@ stderr} message]} {
    fail "synthesis of $label: $message"
  }
  puts "$name: netlist of $label in [expr {[clock seconds] - $start}] s"
}

synthesize "the grade" $grade_files ""
synthesize "release 1.2" $release_files release_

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
  puts "$name: release 1.2's synthesis drops the same registers"
} else {
  puts "$name: release 1.2's synthesis drops other registers: [join [dict values $release_dropped] {, }]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set templates {}
foreach {claim job} {free tools/g1000_proof.yaml paired tools/g1000_proof_paired.yaml} {
  set handle [open $job]
  dict set templates $claim [read $handle]
  close $handle
}

proc quoted {words} {
  return [join [lmap word $words {string cat ' $word '}] ", "]
}

set constants {}
foreach pair $::env(PROOF_CONSTANTS) {
  lassign [split $pair =] port value
  lappend constants "$port: $value"
}
set constants [join $constants ", "]

# Exit 1 is a difference and 2 no answer within the budget. Only 0 passes.
proc check {step claim golden candidate hints} {
  global work_dir templates design_top libraries threads name constants
  set job [string map [list \
    @GOLDEN@    $golden \
    @CANDIDATE@ $candidate \
    @TOP@       $design_top \
    @LIBERTY@   [quoted $libraries] \
    @CLOCKS@    [quoted $::env(PROOF_CLOCKS)] \
    @CONSTANTS@ $constants \
    @HINTS@     [quoted $hints] \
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
  set details ""
  catch {
    set handle [open $step.json]
    set report [json::json2dict [read $handle]]
    close $handle
    set stores [dict get $report counted stores]
    set details [format ", %s points, registers %s golden and %s netlist" \
      [dict get $report comparison compare_points_compared] [lindex $stores 0] [lindex $stores 1]]
    if {$code != 0} {
      append details ", [dict get $report why]"
    }
  }
  puts "$name $step: $result in $seconds s$details, see [file join $work_dir $step.log]"
  return $code
}

cd $work_dir

# Each netlist against its own RTL first, so that a failure of the proofs
# below lies in the RTL and not in synthesis
if {[check synthesis free in/grade.v in/netlist.v in/stages] != 0} {
  fail "the grade's netlist is not proved equal to its RTL"
}
if {[check release_synthesis free in/release.v in/release_netlist.v in/release_stages] != 0} {
  fail "release 1.2's netlist is not proved equal to its RTL"
}

# The two netlists register by register, and the grade's netlist against
# release 1.2's RTL. A difference found by either decides, otherwise the
# first that did not pass.
set codes [list [check paired paired in/release_netlist.v in/netlist.v {in/release_stages in/stages}] \
                [check proof free in/release.v in/netlist.v in/stages]]
set code [expr {1 in $codes ? 1 : [lindex [lsort -integer -decreasing $codes] 0]}]

switch -- $code {
  0       {puts "$name: equal to release 1.2, register by register between the netlists"}
  1       {puts "$name: different from release 1.2"}
  2       {puts "$name: undecided, not proved equal to release 1.2"}
  default {puts "$name: not proved equal to release 1.2 (eqcheck exit $code)"}
}
exit $code
