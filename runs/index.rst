Runs
====

Every flow run of the design at full size, newest last. Timing is at SS (0.63 V, 100 C)
with 5% OCV, the specified uncertainties, and scan flops and clock gates in. Runs 1 to 3
stopped before the clock tree and have ideal clocks. Hold is at FF unless the row says
otherwise. Areas count standard cells only. Macro figures rest on typical-only Liberty and
are estimates. The sign-off figures of each recorded run are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - working tree, about 27da206
     - detailed placement
     - -99.4 (clk_core)
     - -311.9
     - not reported
     - not routed
     - not routed
     - not kept
     - none; superseded by run 2
   * - 2
     - working tree, about 27da206
     - detailed placement, floorplan-grid drop analysis
     - -111.9 (clk_core), 0 (clk_dec), 0 (clk_in)
     - -417.2 (9 endpoints)
     - -40.1 (clk_in, before hold repair)
     - not routed
     - not routed
     - 7,831
     - ``run2_place.rst``

   * - 3
     - af5761b, flow of c5d9d2b
     - detailed placement
     - -1.8 (clk_core), 0 (clk_dec), 0 (clk_in)
     - -7.0 (8 endpoints)
     - not repaired
     - not routed
     - not routed
     - 7,878
     - ``run3_place.rst``
   * - 4
     - c5d9d2b
     - clock tree, three trials
     - not repaired
     - not repaired
     - not repaired
     - not routed
     - not routed
     - not kept
     - ``run4_cts.rst``
   * - 5
     - c5d9d2b, flow of 60f8ffc and 286fb17
     - detailed route, GDS, full sign-off
     - -34.3 (clk_core, routed, extracted)
     - -522 (47 endpoints)
     - -39.0 at SS (div_sync), -10.7 at FF
     - 0 (global route)
     - 0 (router), deck passed
     - 8,410
     - ``run5_route.rst``
   * - 6a
     - 83a9f55, flow of 879150f
     - detailed route, ECO by flavour swaps, GDS, full sign-off
     - +7.1 (clk_core, routed, extracted)
     - 0
     - -1.8 at TT, -5.5 at FF (``div_sync``); -12.2 at FF in shift
     - 0 (global route)
     - 0 (router); 6,035 spacing and 26,543 minimum-area markers in sign-off (patches lost)
     - 8,326
     - ``run6_route.rst``
   * - 6b
     - 83a9f55, flow of 8a3def5
     - run 6's route, ECO with electrical, clock-leaf and port-hold repairs and a full
       reroute, GDS, full sign-off
     - +1.8 (clk_core, routed, extracted)
     - 0
     - +1.7 at FF, both modes
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 8,334
     - ``run6_route.rst``
   * - 6c
     - 83a9f55, flow of d5dfa2b
     - run 6's route, ECO with the clock leaves split and a full reroute, GDS, full
       sign-off (every group passes on the design)
     - +1.3 (clk_core, routed, extracted)
     - 0
     - +1.8 at FF, both modes
     - 0 (global route)
     - 0 (router); sign-off routing, DRC and LVS pass
     - 8,339
     - ``run6_route.rst``
   * - 7
     - 83a9f55, flow of bedcd73
     - final, sign-off (fails slack and electrical)
     - -14.0 (clk_core, 20 endpoints)
     - -94.3
     - +1.4
     - 0
     - 0 router violations, sign-off drc passes
     - 8,261
     - ``run7_route.rst``
   * - 8
     - 83a9f55, flow of 168371b (route of 2af8694)
     - final, sign-off (fails electrical at SS, and record and the stale slack row)
     - +6.4
     - 0
     - +0.5
     - 0
     - 0 router violations, sign-off drc passes
     - 8,262
     - ``run8_route.rst``
   * - 9
     - 83a9f55, flow of 6850d58 (route of 2af8694)
     - final, sign-off passes (also with ``--release``)
     - +6.1
     - 0
     - +1.5
     - 0
     - 0 router violations, sign-off drc passes
     - 8,262
     - ``run9_route.rst``
   * - 10
     - 83a9f55 with ``eco/release_1_1_rtl.patch``, flow of fc3dc84 (ECO on run 9's final
       database)
     - release 1.1 ECO to final, sign-off (fails its own goals on nets rerouted and the
       5 ps hold margin, listed as open)
     - +8.7
     - 0
     - +2.8
     - 0
     - 0 router violations, sign-off drc passes
     - 8,271
     - ``run10_eco.rst``
   * - 11
     - 83a9f55 with ``eco/release_1_1_rtl.patch``, working tree of the commit that records
       it (ECO on run 9's final database, ``ECO1_ROUTE = changed``)
     - ECO with only the changed nets routed, to final and sign-off; stopped while its
       passes of check and reroute had not converged (not a release)
     - +6.0
     - 0
     - +7.0
     - 0
     - sign-off routing and drc fail on 32 corner-spacing violations
     - 8,271
     - ``run11_eco.rst``
   * - 12
     - 83a9f55 (release 1.0) and 83a9f55 with ``eco/release_1_1_rtl.patch`` (release 1.1),
       flow of 55176ec, fresh clone with an empty build folder
     - both releases in one uninterrupted ``make signoff``: release 1.0 SIGNOFF PASS,
       release 1.1 SIGNOFF OPEN on its goals, as runs 9 and 10
     - +6.1 (1.0), +8.7 (1.1)
     - 0
     - +1.5 (1.0), +2.8 (1.1)
     - 0
     - 0 router violations, sign-off drc passes
     - 8,262 (1.0), 8,271 (1.1)
     - ``run12_release.rst``
   * - 13
     - 83a9f55 with ``eco/release_1_1_rtl.patch``, working tree of the commit that records
       it (ECO on run 9's final database, ``ECO1_ROUTE = incremental``)
     - the hold stage's routing of the changed nets in the router's incremental mode;
       stopped after two restarts at pins without an access point and an out-of-memory end
       (not a release)
     - not reached
     - not reached
     - not reached
     - 0
     - 422 router violations after the second iteration of the second attempt
     - not reached
     - ``run13_eco.rst``
   * - 14
     - 83a9f55 with ``eco/release_1_1_rtl.patch``, flow of 83688d1 (ECO on run 9's final
       database, ``ECO1_ROUTE = changed`` with FIXED neighbours)
     - release 1.1: only the changed nets routed, hold top-up, sign-off passes
     - +6.1
     - 0
     - +7.0
     - 0
     - 0 router violations, sign-off routing and drc pass
     - 8,271
     - ``run14_eco.rst``
   * - 15
     - 83a9f55 (release 1.0) and 83a9f55 with ``eco/release_1_1_rtl.patch`` (release 1.1),
       flow of f20e211, fresh clone of 61d30f2 with an empty build folder
     - both releases in one uninterrupted ``make signoff``: SIGNOFF PASS for both, every
       project script passes, databases byte for byte those of runs 9 and 14
     - +6.1 (1.0), +6.1 (1.1)
     - 0
     - +1.5 (1.0), +7.0 (1.1)
     - 0
     - 0 router violations, sign-off routing and drc pass
     - 8,262 (1.0), 8,271 (1.1)
     - ``run15_release.rst``

   * - 16
     - 83a9f55 with release 1.1's patches, at 937.5 ps (grade ``g8533`` without spares or
       hold setting)
     - global route: measurement of the LPDDR5X-8533 grade
     - +13.0 at global route (-246.1 before the placement's repair)
     - 0 after repair
     - not repaired
     - 0
     - not routed
     - 8,349
     - ``run16_measure.rst``

   * - 17
     - as run 18, in the working build folder at commit 143c7ad
     - detailed route, iteration 1; stopped to give its cores and memory to run 18, which
       repeats it from a fresh clone (18,430 violations after iteration 0 in both)
     - +10.6 at global route
     - 0 after repair
     - not repaired
     - 0
     - not finished
     - 8,420 at global route
     - none; superseded by run 18

   * - 18
     - 83a9f55 with release 1.1's patches, at 937.5 ps, flow of 40ae4a0, fresh clone with
       an empty build folder
     - release 2.0: sign-off fails (tie nets named like their cells; hold in shift on the
       input stream's ports)
     - +5.1
     - 0
     - -2.8 (shift, FF); +5.2 (func, FF)
     - 0
     - 0 router violations, sign-off drc passes
     - 8,432
     - ``run18_route.rst``
   * - 19
     - as run 18, flow of 1baebf6, in run 18's build folder from the spare stage on
     - release 2.0: SIGNOFF PASS on its database with ``--record`` (``make signoff``'s
       own run lacked only the record rows)
     - +6.7
     - 0
     - +5.5 (FF, both modes)
     - 0
     - 0 router violations, sign-off drc passes
     - 8,439
     - ``run19_route.rst``

   * - 20
     - releases 1.0 and 1.1 as in run 15, fresh clone of e824932 (core period variable,
       shared modes, per-clock port margin, unused routing modes removed) with an empty
       build folder
     - both releases in one uninterrupted ``make signoff-1.1``: SIGNOFF PASS for both, every
       project script passes, databases byte for byte those of runs 9 and 14
     - +6.1 (1.0), +6.1 (1.1)
     - 0
     - +1.5 (1.0), +7.0 (1.1)
     - 0
     - 0 router violations, sign-off routing and drc pass
     - 8,262 (1.0), 8,271 (1.1)
     - ``run20_release.rst``
   * - 21
     - release 2.0 as in run 19, fresh clone of e7ccccf with an empty build folder
     - release 2.0 in one ``make signoff``: SIGNOFF PASS, every project script passes,
       database byte for byte run 19's
     - +6.7
     - 0
     - +5.5 (FF, both modes)
     - 0
     - 0 router violations, sign-off routing and drc pass
     - 8,439
     - ``run21_release.rst``
   * - 22
     - release 2.1 (eco/release_2_1_rtl.patch), commit cb2ed57 and its working tree, on run
       21's database
     - metal-only ECO (``8_4_spare_eco``, six attempts), final, views; SIGNOFF PASS for
       ``lzxd_8533_eco1``, every project script passes
     - +6.7
     - 0
     - +5.5 (FF, both modes)
     - 0
     - 0 router violations on the 21 changed nets, sign-off routing and drc pass
     - 8,439 (no cell changed)
     - ``run22_eco.rst``
   * - 23
     - releases 2.0 and 2.1 as in runs 21 and 22, commit d77035b, in run 21's build folder
     - ``make signoff`` with every stage standing: SIGNOFF PASS for ``lzxd_8533`` and
       ``lzxd_8533_eco1``, every project script passes on both
     - +6.7 (both)
     - 0
     - +5.5 (FF, both modes, both)
     - 0
     - sign-off routing and drc pass
     - 8,439
     - ``run23_signoff.rst``
   * - 24
     - release 2.1, fresh clone of 584d546, release 2.0's final database copied into an empty
       build folder
     - release 2.1's ECO and final stages: databases, netlist, DEF and abstract byte for byte
       run 22's
     - not timed
     - not timed
     - not timed
     - 0
     - the router's check clean on the 21 nets
     - 8,439
     - ``run24_repeat.rst``
   * - 25
     - releases 2.0 and 2.1, fresh clone of dae1f56, empty build folder
     - release 2.0's detailed route (0 violations), then stopped in the hold ECO's reroute to
       give the machine to run 26
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router violations
     - not judged
     - ``run25_release.rst``
   * - 26
     - release 2.2 (eco/release_2_2_rtl.patch), commit a58e75d, the swap stages of 3c13fb4
     - the grade's flow from an empty build folder to the views; SIGNOFF PASS for
       ``lzxd_8533_2_2``, every project script passes
     - +11.2
     - 0
     - +5.2 (FF, both modes)
     - 0
     - 0 router violations, sign-off routing and drc pass
     - 8,472
     - ``run26_route.rst``

Diagnostics that ran no flow stage: ``check_tiles.rst`` (where the router's own check puts
its markers, measured on run 9's and run 14's databases); ``gds_compare.py`` (GDS
streams compared record by record without their dates, run 20).

Runs 1 and 2 were made on the working tree while the RTL was being committed, so their exact
RTL was not recorded. It was close to commit 27da206 and predates the fixes in
commits 5e6abb6 and 222f8eb (closing a job aborted before its START, the reset of
``m_axis_tlast``, and the literal lane select).

Release 1.0 was built and closed in runs 1 to 9 and signed off by run 9; run 12 rebuilt it
from an empty build folder. Release 1.1, an ECO on run 9's database, took runs 10 (every
net routed again, superseded), 11 (changed nets against special wires), 13 (the router's
incremental mode, stopped) and 14 (changed nets against FIXED neighbours, signed off). Run
15 rebuilt both releases from nothing in one ``make signoff``. Release 2.0, the
LPDDR5X-8533 grade, starts with run 16's measurement. Run 20 rebuilt releases 1.0 and 1.1 again from nothing, with the
checkout that release 2.0 changed, byte for byte. Run 21 built release 2.0 from nothing in one ``make
signoff``, byte for byte run 19's database, and signed it off. Run 22 made release 2.1 on run 21's database, in
metal only, from release 2.0's spare cells. Run 23 ran ``make signoff`` over both grade releases in that build
folder, with nothing to rebuild. Run 24 repeated release 2.1's stages from a fresh clone, byte for byte. Run
25, the fresh-clone run of releases 2.0 and 2.1, was stopped in its hold ECO. Run 26 laid out
release 2.2, which repairs five faults at the ports, with the grade's flow and signed it off.
