Bench on the RTL as Yosys reads it
==================================

The mutant check first runs the bench with no mutant on the RTL as Yosys and
slang read it. That run failed at both levels although the bench passed on the
plain RTL.

::

  error run: with no mutant on, run test=workload of kolding_feu_tb does not pass
  on the RTL as Yosys reads it: BENCH FAIL: 75 errors, first: record
  20c1d4ffd61c05fe has a slot above 2
  ERROR workload: SEED_MISSES_0 = 6, expected 0
  ERROR workload: UNCONVERGED_0 = 2, expected 6

The sequencer wrote its seed table and result buffer through part-selects with
a variable position (``set_bin[seed_entry*9 +: 9] <= ...``). Yosys turns each
such write into a shift with a negative amount and writes it back as a select
that starts below bit 0. The language gives X for the missing bits, but the
simulator returned the value unshifted, so every entry but the first was
written with the wrong data.

Every table write in the sequencer now uses a decoded enable and a constant
index. All nine bench runs then pass on the netlist that Yosys writes, from a
zero and from a random start, and the mutant check passes at the partition
(27 of 30 over all modules, 19 of 20 in control logic).
