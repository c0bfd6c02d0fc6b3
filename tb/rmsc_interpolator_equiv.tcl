# Mutant 30 of the sign-off draw against the interpolator (yosys -c tb/rmsc_interpolator_equiv.tcl)

set work build/formal/mutant30
file delete -force $work
file mkdir $work/copy
exec cp -r rtl $work/copy
exec patch -s -p1 -d $work/copy < tests/cases/interpolator_mutant_30.patch

# The interpolator is a feed-forward pipeline. The window and the phase reach the outputs through seven
# registers on every path and the direction through four, so two copies that differ only in their logic
# agree in every cycle after the seventh exactly when their logic does. We make every register
# transparent and prove the two functions equal. The report names the bit in one of three like slots, so
# each slot is proved. The control sets bit 4 of the same term, and each of its miters must show a difference.
proc transparent {source target} {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {always_ff @\(posedge clk\)} $text {always_comb} text
  regsub -all -line {^(\s*[a-z0-9_]+(\[k\])?) <= } $text {\1 = } text
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

transparent rtl/rmsc_interpolator.sv $work/reference.sv
transparent $work/copy/rtl/rmsc_interpolator.sv $work/mutant.sv

set failures 0

foreach {term expected} {8 UNSATISFIABLE 16 SATISFIABLE} {
  foreach slot {1 2 3} {
    set miter $work/miter_${term}_$slot.aig
    yosys design -reset
    yosys read_slang --top rmsc_interpolator --top rmsc_interpolator_mutant -G NUM_DIRECTIONS=6 \
      -G MUTANT_SLOT=$slot -G MUTANT_TERM=$term rtl/rmsc_pkg.sv $work/reference.sv $work/mutant.sv
    yosys proc
    yosys opt_clean

    # Both copies must have direction 5 and no register left
    yosys select -assert-any rmsc_interpolator/g_direction?5?.s3_green_sum
    yosys select -assert-any rmsc_interpolator_mutant/g_direction?5?.s3_green_sum
    yosys select -assert-none t:\$*dff*

    # The only undefined bits are the same in both copies
    yosys setundef -zero
    yosys miter -equiv -flatten rmsc_interpolator rmsc_interpolator_mutant miter
    yosys hierarchy -top miter
    yosys flatten
    yosys opt -fast
    yosys techmap
    yosys opt -fast
    yosys aigmap
    yosys write_aiger -zinit $miter

    set result [exec yosys-abc -c "read_aiger $miter; strash; iprove"]
    if {![regexp {\m(UNSATISFIABLE|SATISFIABLE)\M} $result -> verdict]} {
      set verdict "no answer"
    }
    puts "MUTANT PROOF term $term, slot $slot: $verdict, expected $expected"
    if {$verdict ne $expected} {
      incr failures
    }
  }
}

if {$failures == 0} {
  puts "MUTANT PROOF PASS"
} else {
  puts "MUTANT PROOF FAIL: $failures miters not as expected"
  exit 1
}
