R23 Releases 1.0 and 1.1 rebuilt
================================

Base 1.2's steps run only under ``FLOW_STEPPING=1.2``, but they are written
into files that release 1.0's and 1.1's stage stamps hash (flow/place.tcl,
flow/scan_stitch.tcl, flow/cts.tcl, flow/repair.tcl and tools/tools.mk), so
those stages run again in a new checkout. ``make releases`` builds the four
released final DEFs and compares them with the sha256 sums in
signoff/released_defs.sha256.

Run
---

A fresh clone of commit 88fa25e with an empty build folder, at 8 threads,
beside other runs of the machine. It built synthesis, base 1.0's stages, the
cold 1.0 ECO, the metal-only ECO of base 1.1 and the three rounds of cold 1.1
in 26 minutes, and ended::

    sha256sum -c signoff/released_defs.sha256
    build/ppc_rx/final.def: OK
    build/ppc_rx_cold/final.def: OK
    build/ppc_rx_11/final.def: OK
    build/ppc_rx_cold_11/final.def: OK

All four DEFs are byte-identical to those that releases 1.0 and 1.1 signed
off.

A second run came after base 1.2's route and repair stages gained their skew
steps (under the same switch). In the clean checkout of runs R22, which had
built base 1.0 at commit d8a33a5 for base 1.2's frozen check, ``make
releases`` at commit 66950f3 built the cold 1.0 ECO, the metal-only ECO and
the three rounds of cold 1.1 in 13.5 minutes, and again read all four DEFs
``OK``. The GDS files and sign-off runs of the old releases were not made
again; they follow from the DEFs by the same commands.
