======================================
R12: Two Builds of One Commit Compared
======================================

Run R7 saw placement give different results from one run to the next at 8 threads, so that ``make
signoff`` from a clean checkout might not rebuild the layout that the README reports. Two clean builds of
the same scripts were therefore compared stage by stage: layout B16 in one build folder and B16b in
another, both with every stage at 8 threads, the second started while the first was routing.

1 Results
=========

Each stage's DEF checksum, as the layout tool prints it when it writes the file, is listed below with the
synthesized netlist's.

=================== ===================== =====================
Stage               B16                   B16b
=================== ===================== =====================
synthesis netlist   ``4ecb46eef8984c9e``  ``4ecb46eef8984c9e``
floorplan           ``d8f9ac363fd49cf8``  ``d8f9ac363fd49cf8``
power grid          ``b45615a4e82e0dce``  ``b45615a4e82e0dce``
placement           ``2e4332964d4c79e5``  ``2e4332964d4c79e5``
clock tree          ``0859d9144cb81f3f``  ``0859d9144cb81f3f``
trunk pass          ``f313f98b7703a2ea``  ``f313f98b7703a2ea``
routing             ``11fe8ba5ec6bdb8b``  ``11fe8ba5ec6bdb8b``
final               ``6d975bbf78b1ac7b``  ``6d975bbf78b1ac7b``
=================== ===================== =====================

Every stage repeated exactly, the ECO's rounds included. The layout of B14, built from the scripts of run
R9 in a third folder, also gave the routed timing of that run's layout B13 to the last digit (setup
+0.058 ns, hold +0.106 ns). The difference that R7 saw did not return in any of these builds, and no step
was found that differs between runs with the same inputs.

The two GDS files differed, although their DEFs did not. The GDS writer put the time of writing into the
library header, so the flow now writes both GDS files without time stamps.

2 What keeps the flow repeatable
================================

Every stage pins its thread count at 8, and the clock trunk drawing, the one step of the flow's own that
searches, visits nets, rows and owners in sorted order. Layouts that the README reports come from a
clean build, and the CI build of the same commit is compared with it by the final DEF's checksum
(record R13).
