Runs
====

One row for each layout run that decided something. Timing is the flow's own report at the slow corner (SS, 0.63 V,
100 C) in the ``func`` mode unless a sign-off run is named, hold at SS and FF. Overflow is the global router's count of
tracks over the derated capacity. Area is the core. The records beside this page give the paths, the diagnosis and
the fix of each run.

``signoff.csv`` is written by the sign-off command itself (``signoff run ... --record``, which ``make signoff``
passes), and the sign-off check ``record`` holds later runs to within 2% of its rows. The rows of ``mxiq`` hold the
figures of the repaired layout at the speed grade, written by run r29; before, they held those of release 1.2's
layout (run r18), and earlier those of run r08, which the release run r09 equalled. The rows of ``mxiq_eco`` hold the figures of the release 1.1 layout, written by run r12. The ``*_signoff.txt`` files are excerpts of the sign-off logs of
the runs they name, ``r09_handoff_manifest.txt``, ``r13_handoff_manifest.txt`` and ``r21_handoff_manifest.txt`` are
the manifests of the hand-off packages of releases 1.0, 1.1 and 1.2, and ``r13_handoff_compare.txt`` and
``r21_handoff_compare.txt`` compare each with the release before. The release 1.2 call, run r21, was held to the
``mxiq`` rows that run r18 wrote and equalled them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um2)
   * - `r01 <r01_first_placement.rst>`_
     - first complete RTL, flow of the first placement
     - placement
     - -76.7
     - -1,510
     - +28.3 / not run
     - not run
     - not run
     - 67,235 synthesized
     - 78,716
   * - `r02 <r02_bank_count.rst>`_
     - bc44c57, clock gating in synthesis
     - synthesis at 6, 8 and 10 banks
     - 
     - 
     - 
     - 
     - 
     - 53,911 / 59,170 / 65,636
     - 
   * - `r03 <r03_first_gds.rst>`_
     - bc44c57, 88b0fda
     - GDS, then a whole sign-off run
     - +34.2
     - 0
     - +29.2 / +12.0
     - 556
     - 0 router, 0 deck
     - 86,761 placed (59,152 synthesized)
     - 78,523
   * - `r04 <r04_collar_fences.rst>`_
     - bc44c57, 5706217
     - GDS
     - +48.3
     - 0
     - +24.8 / +10.2
     - 158
     - 0 router
     - 92,833 placed (68,156 synthesized)
     - 80,061
   * - `r05 <r05_signoff.rst>`_
     - bc44c57, 7485c28
     - GDS and whole sign-off
     - +154.6 (sign-off)
     - 0
     - +22.0 / +7.2 (sign-off)
     - 158
     - 0 router, 0 deck
     - 92,833 placed
     - 80,061
   * - `r06 <r06_payload_grid.rst>`_
     - bc44c57, 58dd466
     - GDS, sign-off of ir, electrical, slack and the layout checks only
     - +56.7 (sign-off)
     - 0
     - +30.2 / +8.6 (sign-off)
     - 166
     - 0 router, 0 deck
     - 92,857 placed
     - 80,061
   * - `r07 <r07_release_signoff.rst>`_
     - bc44c57, 03394fc
     - ``make signoff`` from an empty build: GDS, whole sign-off (PASS), own checks
     - +56.7 (sign-off)
     - 0
     - +30.2 / +8.6 (sign-off)
     - 166
     - 0 router, 0 deck
     - 92,857 placed
     - 80,061
   * - `r08 <r08_release_candidate.rst>`_
     - bc44c57, 7044e4e
     - ``make signoff`` from an empty build with spare cells and the hold delay at the data ports: whole sign-off (PASS), own checks
     - +49.5 (sign-off)
     - 0
     - +27.5 / +9.9 (sign-off)
     - 176
     - 0 router, 0 deck
     - 93,196 placed
     - 80,061
   * - `r09 <r09_release.rst>`_
     - bc44c57, fa85e98 (release 1.0)
     - ``make release`` from an empty build: GDS, whole sign-off with ``--release`` (PASS), own checks, hand-off package
     - +49.5 (sign-off)
     - 0
     - +27.5 / +9.9 (sign-off)
     - 176
     - 0 router, 0 deck
     - 93,196 placed
     - 80,061
   * - `r10 <r10_eco_rehearsal.rst>`_
     - bc44c57, 51ea795, on the layout of r09
     - metal-only ECO rehearsal: two spare buffers in front of the two scan inputs with the least hold at FF; whole sign-off FAIL on ``record`` alone (no row for the ECO configuration), 29 checks passed (not released)
     - +49.5 (sign-off)
     - 0
     - +27.5 / +10.6 (sign-off)
     - not run
     - 0 router, 0 deck
     - 93,196 placed, no cell added or moved
     - 80,061
   * - `r11 <r11_eco_apb.rst>`_
     - patched copy of bc44c57 (eco/apb.patch), 7adfd02, on the layout of r09
     - the release 1.1 change in spare gates: three versions of the change list, each checked with sign-off's ``--only`` runs; the testbench change shown to fail on the 1.0 RTL
     - +48.0 (sign-off)
     - 0
     - +27.5 / +6.1 (sign-off)
     - not run
     - 0 router
     - 93,196 placed, no cell added, removed, moved or resized
     - 80,061
   * - `r12 <r12_eco_signoff.rst>`_
     - patched copy of bc44c57, 46d2e25, on the layout of r09 rebuilt
     - ``make signoff`` from an empty build: the 1.0 layout held to its checksums, the ECO, whole sign-off of the changed layout with ``--record`` (PASS), own checks
     - +48.0 (sign-off)
     - 0
     - +27.5 / +6.1 (sign-off)
     - not run
     - 0 router, 0 deck
     - 93,196 placed, no cell added, removed, moved or resized
     - 80,061
   * - `r13 <r13_release.rst>`_
     - patched copy of bc44c57, 98cbe0c (release 1.1), on the layout of r09 rebuilt
     - ``make release`` from an empty build: the 1.0 layout held to its checksums, the ECO, whole sign-off with ``--release`` (PASS), own checks, hand-off package of the changed layout
     - +48.0 (sign-off)
     - 0
     - +27.5 / +6.1 (sign-off)
     - not run
     - 0 router, 0 deck
     - 93,196 placed, no cell added, removed, moved or resized
     - 80,061
   * - `r14 <r14_measure.rst>`_
     - b6f9394 (release 1.1 folded in), flow of release 1.0; and the layout of release 1.1
     - GDS with the unchanged flow; cell breakdown, repair causes and sign-off's ``--only power`` of both layouts
     - +25.2
     - 0
     - +26.3 / +1.0 (shift)
     - 138
     - 0 router
     - 92,089 placed, 25,198 added in layout
     - 80,061
   * - `r15 <r15_recovery.rst>`_
     - b6f9394 RTL; flow 79cfb05 (clock gates sized, chains stitched after the tree, shift mode repaired) and tries beside it
     - GDS at 4 threads for each try; sign-off's ``--only power`` of the candidates
     - +29.2
     - 0
     - +33.5 / +10.5
     - 181
     - 0 router
     - 86,064 placed, 19,034 added in layout
     - 80,061
   * - `r16 <r16_signoff.rst>`_
     - b6f9394 RTL, 764cd36 (the flow of r15)
     - ``make signoff`` from an empty build: GDS, whole sign-off (FAIL on electrical, goals open), own checks (19 of 21)
     - +42.3 (sign-off)
     - 0
     - +33.1 / +10.3 (sign-off)
     - 229
     - 0 router, 0 deck
     - 86,064 placed, 19,034 added in layout
     - 80,061
   * - r17 (in the r16 record)
     - b6f9394 RTL, a4d822a (the flow of r16 with both fixes)
     - GDS from an empty build at 8 threads; sign-off ``--only electrical,slack`` (PASS), ``check-scan`` and ``check-cells`` (pass)
     - +42.3 (sign-off)
     - 0
     - not read / +10.3 (sign-off)
     - not read
     - not run
     - 19,052 added in layout
     - 80,061
   * - `r18 <r18_signoff.rst>`_
     - b6f9394 RTL, ef61696 (the flow of r17)
     - ``make signoff`` from an empty build with ``--record``: GDS, whole sign-off (OPEN, only the listed power goal), own checks (21 of 21); its row of ``signoff.csv``
     - +42.3 (sign-off)
     - 0
     - +33.1 / +10.3 (sign-off)
     - 229
     - 0 router, 0 deck
     - 86,082 placed, 19,052 added in layout
     - 80,061
   * - `r19 <r19_power_test.rst>`_
     - b6f9394 RTL, ef61696 with the workload's power priced in every stage (two tries)
     - GDS at 4 threads for each try; sign-off's ``--only power``
     - +40.0 / +61.4
     - 0
     - not read / +10.4, +10.6
     - not read
     - not run
     - 22,185 and 22,557 added in layout
     - 80,061
   * - `r20 <r20_hold_trace.rst>`_
     - bc44c57, 0f246b2 with ``SCAN_RESTITCH = 1`` (run r08x rebuilt)
     - GDS, and the global-route stage again with its repair split in two to trace the hold buffer at ``ld_valid``
     - not read
     - not read
     - ``head_valid`` +4.6 ps at FF before repair (global route)
     - not read
     - not run
     - the buffer ``hold35277`` rebuilt
     - 80,061
   * - `r21 <r21_release.rst>`_
     - b6f9394 RTL, cf503e7 (release 1.2; the flow of r18)
     - ``make release`` from an empty build: GDS, whole sign-off without ``--release`` (OPEN, only the listed power goal; ``record`` passed), own checks (21 of 21), hand-off package read back and compared with 1.1's, pictures
     - +42.3 (sign-off)
     - 0
     - +33.1 / +10.3 (sign-off)
     - 229
     - 0 router, 0 deck
     - 86,082 placed, 19,052 added in layout (the layout of r18)
     - 80,061
   * - `r22 <r22_measure.rst>`_
     - b6f9394 RTL, 77e3ff7: release 1.2's flow under the speed grade's constraints (0.9375 ns)
     - GDS at 8 threads; timing by stage and failing endpoints by path class, drop, and grid trials on the placed database
     - -7.9 at global route, +10.4 routed
     - -7.9 at global route
     - +33.9 / +8.2 at global route, +21.3 / +9.9 routed
     - 190
     - not run
     - 92,565 at global route, 13,637.4 um2 of cells
     - 80,061
   * - `r23 <r23_r25_grade_layout.rst>`_
     - SLVT for setup repair only, M5 straps 3.6 um apart
     - GDS (build folder not kept)
     - +14.5
     - 0
     - not kept / +10.5
     - not kept
     - not run
     - SLVT 1.53%, 13,556.8 um2 of cells
     - 80,061
   * - `r24 <r23_r25_grade_layout.rst>`_
     - 9867060: M5 straps 2.7 um apart
     - GDS and whole sign-off: FAIL on gatesim, equiv, rtl and crossings (the scan restitch)
     - +8.7 (+17.7 sign-off)
     - 0
     - +9.3 (sign-off, worst of all)
     - 191
     - 0 router, 0 deck
     - 92,649 placed, SLVT 3.47%, 13,653.3 um2
     - 80,061
   * - `r25 <r23_r25_grade_layout.rst>`_
     - d464aa2: scan restitch bounded at the function's nets; checks of 1f3a226
     - GDS; sign-off in parts (equiv, rtl, gatesim, crossings, slack, ir and others passed); own checks 25 of 25
     - +3.2
     - 0
     - not read
     - not read
     - not run
     - 92,258 placed, SLVT 3.00%
     - 80,061
   * - `r26 <r26_r29_repairs.rst>`_
     - de59a1a: the repaired RTL and collar-select case
     - GDS; sign-off in parts (crossings, slack, structure, electrical passed); own checks 21 of 23
     - +23.9 (+19.6 sign-off)
     - 0
     - +10.2 (sign-off, worst of all)
     - 234
     - 0 router
     - 91,670 in the DEF, SLVT 4.65%
     - 80,061
   * - `r27 <r26_r29_repairs.rst>`_
     - 47331e4 and 6b459a5: the request register held low in test mode, the restitch's own inverter
     - GDS; sign-off in parts passed; own checks 23 of 23
     - +32.1 (+28.5 sign-off)
     - 0
     - +10.3 (sign-off, worst of all)
     - 306
     - 0 router
     - 90,591 in the DEF, SLVT 3.52%
     - 80,061
   * - `r29 <r26_r29_repairs.rst>`_
     - 97ebd46, in a clean checkout; the layout of r27, byte for byte
     - GDS and whole sign-off: SIGNOFF PASS, 29 passed; own checks 23 of 23
     - +32.1 (+28.5 sign-off)
     - 0
     - +10.3 (sign-off, worst of all)
     - 306
     - 0 router, 0 deck
     - 90,591 placed, 13,452.2 um2 of cells
     - 80,061
   * - r08x (in the r08 record)
     - bc44c57, 0f246b2 with ``SCAN_RESTITCH = 1``
     - GDS, scan chains stitched again after the tree
     - +24.9
     - 0
     - +32.9 / +10.6
     - 209
     - not run
     - 4,806 to 1,484 hold buffers
     - 80,061
