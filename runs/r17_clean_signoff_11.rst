R17 Release 1.1 from a clean checkout, first attempt
====================================================

A fresh clone of commit f44b971 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` (119 minutes in all, with CI and other runs
on the machine). It built base 1.0 from synthesis to GDS (13 minutes), the
metal-only ECO, base 1.1's GDS, ran the whole sign-off of
``signoff/ppc_rx_11.toml`` and the own checks, then the cold-grade ECO on
base 1.1 and the whole sign-off of ``signoff/ppc_rx_cold_11.toml``. Base 1.0's
final DEF came out byte-identical to release 1.0's (sha256 f1015a7b), and
base 1.1's and cold 1.1's DEFs to those of the development build (R15, R16).

Base 1.1 ended ``SIGNOFF PASS`` (30 passed; record wrote 15 figures), and
every own check passed::

    SIGNOFF PASS ppc_rx_11: 30 passed; not applicable: rebuilt, levels, faults, record
    frozen  base_layers, ports, pins, pin_order, outline, clock_tree, layer/TopVia1,
            layer/TopMetal1: 0 changes; cells added, removed, resized, moved 0; nets_rerouted 19
    changed layers: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing
            Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing  (PASS)
    scan links: shift worst setup 26.947 ns, worst hold 0.170 ns at 20 endpoints
    scan links: func worst setup 0.890 ns, worst hold 0.170 ns at 20 endpoints
    layout gate: 0 misses
    PASS  hold buffers: 84 cells, 610 um2 of 2004522 um2 of cells, 0.03% (limit 2.0%)
    equiv: build/ppc_rx_11/final.v exit 0
    scan: build/ppc_rx_11/final.v simulation exit 0
    xcheck: 334 samples, 0 with an unknown control output

Cold 1.1 failed one check of 30::

    FAIL  grid  6 of 7 items passed
          fail pins: 272794 supply pins are on no net of their kind (global_connect ties
          cells that were added late): FILLER_0_0/VDD, FILLER_0_0/VSS, ...
    SIGNOFF FAIL ppc_rx_cold_11 (not signed off): 29 passed; failed: grid

Cause and fix
-------------

The 272,794 pins are those of the 136,397 fill cells that the cold-grade
ECO places after its legalization. Base 1.1's database is written by
eco/scan_end_final.tcl from the spliced DEF, and a database read from DEF
carries no global connection rules, so the ECO's ``global_connect`` after
fill connected nothing. Release 1.0's cold revision starts from the flow's
own database, which keeps the grid stage's rules. The development runs of
cold 1.1 had checked frozen, timing, routing and antennas, not grid (R16).

eco/scan_end_final.tcl now makes the grid stage's five connection rules again
before it writes base 1.1's database, and the cold ECO's stamp hashes the base
database too, so that the ECO runs again when it changes (commit eae9e0e). On
a copy of each base 1.1 database, fill placed and connected the way the ECO
does it left 272,968 supply pins on no net with the old database and none with
the new one. Rebuilt on the fixed database in the development build, cold
1.1 has the same components, pins, non-default rules and signal nets, line
for line, as the failed one, and its supply nets connect every cell again
(``( * VDD )``). Base 1.1's DEF does not change. The run of the fix from a
clean checkout is R18.

The figures that this run wrote to runs/signoff.csv for both configurations
were committed with the fix.
