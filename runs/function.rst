Bench, coverage, mutants and gate-level simulation
==================================================

The sign-off tool ran the testbench's eleven runs on the RTL and on the synthesized netlist.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        15 of 15 items passed, 77 s
   figures: bench_sector_cycles=33340
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 542 s
   PASS  size         2 of 2 items passed, 33 s
   OPEN  gatesim      11 of 12 items passed, 238 s

One 32,768-position sector at four reads takes 33,340 core cycles from its first accepted beat to
its last decision beat, against the limit of 36,000.

Gate-level simulation
---------------------

The first gate-level run failed every run from a random start: the bench counted the ring reset as
active from the first edge, because its history of ``ring_rst_n`` started at zero, and a flop that
started at 1 then showed ``ring_out_valid`` high. The bench now counts reset edges from real
samples. All eleven runs then passed on the synthesized netlist. The twelfth item, the final
netlist, waits for the routed database.

Mutants
-------

The first draw left six survivors. Four got new tests (a counted estimator sector starting at a
store index with bit 2 set, zero-sample sectors that drop a lane used by the sector before, frames
longer than the ring node's byte counter, and a ring reset released in mid-frame). Two remain, and
each changes no output for any input:

* the (3,2) cross-product enable stuck at 1: an unused lane's residual register holds zero
  throughout a counted sector, so the product adds zero;
* the whitening row 0 gate stuck open: the extra loads happen only in sectors without lane 0, whose
  row sum is then always 64 and rounds to the zero already held.

After the new tests the tool caught 29 of 30 mutants over all modules and 19 of 20 in control logic.
