Runs
====

Each row is one run of the build that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and 28 ps of setup uncertainty, with ideal clocks up to run 06, from the sign-off command's own extraction in runs 07, 08 and 11, and from the flow's extraction where a row says so. Overflow is the global router's count of gcell edges over their adjusted capacity on the placed design. ``signoff.csv`` holds the recorded figures: the slice of A0 and B1 in run 25, the pack of A0 and B1 in run 26, the top of A0 and B1 in run 28 (its power counting each partition with the partition's own release run of run 27), the C0 slice in run 18, the C0 pack in run 22 and the C0 top in run 23. A record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS func / shift
     - TNS func
     - Hold (ideal)
     - Overflow
     - Cell area
   * - `01 <01-first-synthesis.rst>`_
     - ``7a9afb9``
     - every level
     - synthesis
     -
     -
     -
     -
     - slice 2,615 um2, pack 5,204 um2, top 1,284 um2
   * - `02 <02-partition-placement.rst>`_
     - ``7a9afb9``
     - ``rbs_slice``
     - placement
     - +23.4 / +853.5 ps
     - 0
     - +21.2 ps
     - 53 edges
     - 47.3% of the free core
   * - `03 <03-pack-trace-budget.rst>`_
     - ``d7c8bd1``
     - ``rbs_pack``
     - placement
     - -135.2 ps / not run
     - -15,321 ps
     - +26.1 ps
     - 1,211 edges
     -
   * - `03 <03-pack-trace-budget.rst>`_
     - ``d02f480``
     - ``rbs_pack``
     - placement
     - -19.7 / +784.3 ps
     - -171 ps
     - +25.9 ps
     - 1,765 edges
     - 51.1%
   * - `04 <04-top-placement.rst>`_
     - ``079701f``
     - ``rbs_top``
     - placement
     - -1,139.2 / -272.0 ps
     - -595,957 ps
     - +61.8 ps
     - 20% of the die
     - 30,059 top cells
   * - `04 <04-top-placement.rst>`_
     - ``a55b027``
     - ``rbs_top``
     - placement
     - -951.7 / +431 ps
     - -259,674 ps
     - +61.1 ps
     - 21% of the die
     - 28,223 instances
   * - `04 <04-top-placement.rst>`_
     - ``4af6845``
     - ``rbs_top``
     - placement
     - +5.6 / +545.6 ps
     - 0
     - +25.0 ps
     - not counted
     -
   * - `05 <05-first-placement-of-every-level.rst>`_
     - ``dfea822``
     - ``rbs_slice``
     - placement
     - +4.5 / +868.8 ps
     - 0
     - +21.2 ps
     - 30 edges
     - 47.5%
   * - `05 <05-first-placement-of-every-level.rst>`_
     - ``dfea822``
     - ``rbs_pack``
     - placement
     - -3.3 / +782.2 ps
     - -25.9 ps
     - +17.1 ps
     - 1,166 edges
     - 50.8%
   * - `05 <05-first-placement-of-every-level.rst>`_
     - ``dfea822``
     - ``rbs_top``
     - placement
     - -39.6 / +539.5 ps
     - -485.2 ps
     - +17.2 ps
     - over 10,000 gcells in the north and south channels
     - die 210 x 462.7 um
   * - `06 <06-bench-and-mutants.rst>`_
     - ``803af71``
     - every level
     - bench, coverage, mutants
     - drain_cycles 1023
     -
     -
     -
     -
   * - `07 <07-slice-routed-sign-off.rst>`_
     - ``0f89f54``
     - ``rbs_slice``
     - routed, whole sign-off
     - +28.0 / +882.9 ps
     - 0
     - +14.9 ps at FF
     - 0 router violations, 0 DRC
     - 3,800 um2, 25,087 cells
   * - `08 <08-pack-routed.rst>`_
     - ``1763fd9``
     - ``rbs_pack``
     - routed, whole sign-off
     - -942.7 / +773.5 ps
     - -3,149 ps
     - +7.6 ps at FF
     - 0 router violations, 0 DRC
     - 7,231 um2, 50,546 cells
   * - `09 <09-pack-test-controls.rst>`_
     - ``c400087``
     - ``rbs_pack``
     - routed, partial and whole sign-off
     - +6.7 / +765.7 ps (flow)
     - 0
     - +12.1 ps at FF
     - 0 router violations
     - 7,476 um2, 51,530 cells
   * - `10 <10-top-trunk-and-routing.rst>`_
     - ``5c390a7``
     - ``rbs_top``
     - routed, partial sign-off
     - +17.9 / +663.3 ps (flow)
     - 0
     - +12.8 ps at FF
     - 0 router violations
     - 3,064 um2, 22,387 cells of its own
   * - `11 <11-whole-sign-off.rst>`_
     - ``5c390a7``
     - every level
     - whole sign-off
     - slice +25.3, pack +7.2, top +24.1 ps
     - 0
     - +15.3, +10.2, +12.9 ps at FF
     - partitions 0 judged DRC markers; top 28,427
     - slice and pack SIGNOFF PASS, top FAIL on 5 checks
   * - `12 <12-top-rebuilt.rst>`_
     - ``a64049a``
     - ``rbs_top``
     - routed, whole sign-off: SIGNOFF OPEN on static drop and slew
     - +20.6 ps (sign-off); flat +18.4 ps
     - 0
     - +9.8 ps at FF (sign-off); flat +10.7 ps
     - 0 router violations, 0 judged DRC markers
     - 3,174 um2, 22,741 cells of its own
   * - `13 <13-top-closure.rst>`_
     - ``1ce87bc``
     - ``rbs_top``
     - rebuilt three times, whole sign-off: SIGNOFF PASS
     - +15.5 / +742.2 ps (sign-off); flat +18.1 ps
     - 0
     - +9.7 ps at FF (sign-off); flat +10.1 ps
     - 0 router violations, 0 judged DRC markers
     - 3,371 um2, 21,432 cells of its own
   * - `14 <14-b1-eco.rst>`_
     - ``b4cb13b``, ``a5334af``
     - B1, every level
     - ECO and whole sign-off: slice and pack SIGNOFF PASS; the top met its own bound but not the sign-off's 85 ps
     - flow: slice +25.9, pack +5.2, top +14.6 ps
     - 0
     - flow, 10 ps uncertainty: +12.7, +7.2, +4.7 ps at FF
     - worst slew: 75.9, 75.2, 80.0 ps (flow); top 88.8 ps (sign-off)
     - cells changed: 0.06%, 0.64%, 0.30%
   * - `15 <15-top-b1-and-release.rst>`_
     - ``fe9d659``, ``7fc34c3``
     - B1 top; then every level of both revisions
     - ECO timed on OpenROAD's extraction; ``make signoff`` from a clean checkout: SIGNOFF PASS in a release run of all six configurations
     - sign-off: top B1 +14.2 ps; flat B1 +18.3 ps
     - 0
     - sign-off, 10 ps uncertainty: top B1 +4.7 ps at FF; flat B1 +5.1 ps
     - worst B1 slew at the top 80.1 ps (sign-off)
     - top cells changed: 0.40%
   * - `16 <16-c0-trial.rst>`_
     - ``f514f6a``, C0's constraints
     - C0, every level
     - trial: released RTL and settings at 833 ps, placed, and the routed A0 layouts re-timed
     - placed: slice -22.8, pack -120.1 ps; A0 layouts at 833 ps: slice -9.7, pack -82.3, top -89.4 ps
     - placed: slice -83 ps, pack -3,301 ps
     - 
     - 
     - synthesis: slice 2,811 um2, pack 5,204 um2
   * - `17 <17-handoff-constraints.rst>`_
     - ``5329bc1``
     - A0 and B1, every level
     - stand-alone hand-off constraints; B1 rebuilt equal byte for byte to run 15
     - every port's slack equal under both constraints
     - 
     - 
     - 
     - 
   * - `18 <18-c0-partitions.rst>`_
     - ``5d6a5b7``
     - C0 slice and pack
     - slice: whole sign-off, SIGNOFF PASS; pack: routed, sign-off not passed
     - slice +20.6 ps (sign-off); pack -20.0 ps (flow)
     - pack -504.8 ps (flow)
     - slice +10.0 ps at FF (10 ps uncertainty)
     - pack: 16% of the die over capacity at global route
     - slice 3,982 um2 (47.7% placed), pack 8,115 um2 (50.8% placed)
   * - `19 <19-c0-top.rst>`_
     - ``cef1abb``
     - C0 top
     - five layouts to global route, each failed there or was stopped
     - after the tree: -293.1, -116.2, -252.2, -480.9, -159.0 ps
     - after the tree: -2,528 ps (second top)
     - -7.5 to +6.2 ps at FF after the tree
     - 272% to 833% of capacity at the west edge beside slices 0 and 1
     - 3,819 to 4,333 um2 of the top's own cells after the tree
   * - `20 <20-c0-pack-fifo-and-top-regions.rst>`_
     - ``5b862c1``, two C0 copies of the beat FIFO not committed
     - C0 pack, attempts 11 and 12
     - global route, failed
     - placed (flow): -62.1, -49.8 ps
     - 
     - 
     - 55,211 and 64,153 tracks over on the first routes
     - 52.9% and 52.8% placed
   * - `20 <20-c0-pack-fifo-and-top-regions.rst>`_
     - ``feb661a``
     - C0 top, sixth
     - GDS, whole sign-off run
     - -3.0 ps / passes
     - -4.6 ps
     - +2.7 ps at FF
     - none left by detailed routing
     - 3,828.7 um2 of the top's own cells
   * - `20 <20-c0-pack-fifo-and-top-regions.rst>`_
     - ``68928c6``
     - C0 top, seventh
     - GDS, whole sign-off run
     - -4.6 ps / passes
     - -12.1 ps
     - -7.0 ps at FF, 82 endpoints
     - none left by detailed routing
     - 3,781.7 um2 of the top's own cells
   * - `20 <20-c0-pack-fifo-and-top-regions.rst>`_
     - ``e569ff0``
     - C0 top, eighth
     - GDS, whole sign-off run
     - +7.0 ps / passes
     - 0
     - +1.2 ps at FF
     - none left by detailed routing
     - 3,826.7 um2 of the top's own cells
   * - `21 <21-c0-pack-floorplan-and-top-grid.rst>`_
     - ``716415b``, the closing ECO not committed
     - C0 pack, attempt 13 (ECO on attempt 7)
     - ECO round 2, stopped
     - -55.4 ps (ECO's) / passes
     - -82.0 ps (ECO's)
     - +3.2 ps at FF (ECO's)
     - 2,592 more nets moved by routing in round 2, violations left
     - 50.8% placed
   * - `21 <21-c0-pack-floorplan-and-top-grid.rst>`_
     - ``d9ea0b9``
     - C0 pack, attempt 14
     - GDS, whole sign-off run
     - +7.0 ps / +657.8 ps
     - 0
     - +6.3 ps at FF
     - none left by detailed routing
     - 8,200.1 um2, 54.1% placed
   * - `21 <21-c0-pack-floorplan-and-top-grid.rst>`_
     - ``d9ea0b9``, the closing ECO not committed
     - C0 pack, attempt 15 (ECO on attempt 14)
     - ECO round 1, stopped
     - -6.1 ps (ECO's) / passes
     - -6.1 ps (ECO's)
     - -3.6 ps at FF (ECO's)
     - 1,469 more nets moved by routing
     - 54.1% placed
   * - `21 <21-c0-pack-floorplan-and-top-grid.rst>`_
     - ``716415b``, the closing ECO not committed
     - C0 top, eighth, slew ECO trial
     - ECO round 3, stopped
     - -191.8 ps (ECO's) / passes
     - -603.5 ps (ECO's)
     - -1.2 ps at FF (ECO's)
     - 434 more nets moved by routing in round 3
     - 151 cells added
   * - `21 <21-c0-pack-floorplan-and-top-grid.rst>`_
     - ``70617ed``
     - C0 top, ninth
     - GDS, some sign-off checks
     - +5.8 ps / passes
     - 0
     - +2.5 ps at FF
     - not checked
     - 3,749.1 um2 of the top's own cells (flow's)
   * - `21 <21-c0-pack-floorplan-and-top-grid.rst>`_
     - ``005bef4``
     - C0 top, tenth
     - GDS, whole sign-off run
     - -18.2 ps / passes
     - -35.4 ps
     - -5.3 ps at FF, 3 endpoints
     - none left by detailed routing
     - 3,765.3 um2 of the top's own cells
   * - `22 <22-c0-test-controls-and-routed-clocks.rst>`_
     - ``c10ce1d``
     - C0 pack, attempt 23
     - GDS, whole sign-off run, SIGNOFF PASS
     - +3.1 ps / +647.1 ps
     - 0
     - +1.7 ps at FF
     - none left by detailed routing
     - 7,904.9 um2; placed 53.1%
   * - `22 <22-c0-test-controls-and-routed-clocks.rst>`_
     - ``580cd0d``
     - C0 top, seventeenth
     - GDS, whole sign-off run, SIGNOFF PASS
     - +7.2 ps / +501.6 ps
     - 0
     - +0.7 ps at FF
     - none left by detailed routing
     - 3,769.4 um2 of the top's own cells
   * - `23 <23-c0-top-leaves-and-release-1.1.rst>`_
     - not committed
     - C0 top, eighteenth
     - GDS, ``--only slack,electrical``
     - passes / passes
     - 0
     - passes
     - none left by detailed routing
     - ``electrical`` fails ``port_buffers`` on ``trace_strb[10]``, whose port buffer the step had removed; taken back
   * - `23 <23-c0-top-leaves-and-release-1.1.rst>`_
     - ``2aee92f``
     - C0 top, nineteenth
     - GDS, ``--only slack,electrical`` and the recorded checks
     - +7.4 ps / +501.6 ps
     - 0
     - +0.6 ps at FF
     - none left by detailed routing
     - 3,768.9 um2 of the top's own cells; skew 35.4 ps at SS; flat timing passes
   * - `23 <23-c0-top-leaves-and-release-1.1.rst>`_
     - ``2aee92f``
     - C0 top, nineteenth
     - GDS, whole sign-off run, SIGNOFF PASS
     - +7.4 ps / +501.6 ps
     - 0
     - +0.6 ps at FF
     - none left by detailed routing
     - 3,768.9 um2 of the top's own cells; drop 1.17% (VDD)
   * - `23 <23-c0-top-leaves-and-release-1.1.rst>`_
     - ``0dc2450``
     - every level of A0, on a fresh clone
     - ``make signoff``, stopped during the B1 slice's whole run
     - A0 passes at every level
     - 0
     - passes
     - none left by detailed routing
     - A0 and B1 final layouts equal to release 1.0's byte for byte
   * - `24 <24-lane-enables-and-timeout-log.rst>`_
     - ``d28dd41``
     - every level of A0, on the mended RTL
     - GDS, whole sign-off runs, SIGNOFF PASS
     - slice +18.4 / +874.7 ps, pack +11.1 / +727.5 ps, top +50.3 / +757.6 ps
     - 0
     - slice +16.1 ps, pack +14.1 ps, top +10.4 ps at FF
     - none left by detailed routing
     - slice 3,835.6 um2, pack 7,359.9 um2, top 3,474.9 um2 of its own cells
   * - `24 <24-lane-enables-and-timeout-log.rst>`_
     - ``d28dd41``
     - every level of B1, by ECO on those layouts
     - GDS, whole sign-off runs, SIGNOFF PASS
     - slice +18.4 / +874.7 ps, pack +10.8 / +727.5 ps, top +46.7 / +757.8 ps
     - 0
     - slice +11.8 ps, pack +8.8 ps, top +5.4 ps at FF
     - none left by detailed routing
     - slice 3,836.0 um2, pack 7,363.2 um2, top 3,484.7 um2; the ECOs move no cell over 0.54 um
   * - `25 <25-lane-join-at-step-open.rst>`_
     - ``3ac0f74``
     - ``rbs_slice`` of A0 and B1, on the RTL with ``cap_open``
     - GDS, whole sign-off runs, SIGNOFF PASS
     - A0 +20.9 / +855.1 ps, B1 +20.9 / +855.1 ps
     - 0
     - A0 +16.4 ps, B1 +11.4 ps at FF
     - none left by detailed routing
     - A0 3,898.7 um2, B1 3,898.8 um2; the ECO moves no cell
   * - `25 <25-lane-join-at-step-open.rst>`_
     - ``a4d4f50``
     - ``rbs_pack`` of A0, on the RTL with ``cap_open``
     - GDS, sign-off's ``slack`` and ``electrical`` only, FAIL on slew
     - +12.3 / not read
     - 0
     - +9.9 ps at FF
     - none left by detailed routing
     - 7,573.5 um2; 9 pins over 110 ps, worst 131.9 ps
   * - `26 <26-beat-fifo-floorplan.rst>`_
     - ``1f484e1``
     - ``rbs_pack`` of A0, low FIFO half mirrored, FIFO 3.5 um south
     - GDS, whole sign-off run, SIGNOFF PASS
     - +2.7 / +757.5 ps
     - 0
     - +12.0 ps at FF
     - 6,822 tracks at global route; none left by detailed routing
     - 7,492.0 um2; worst data pin 95.8 ps
   * - `26 <26-beat-fifo-floorplan.rst>`_
     - ``1f484e1``
     - ``rbs_pack`` of B1, by ECO on it
     - GDS, whole sign-off run, SIGNOFF PASS
     - +7.7 / +757.5 ps
     - 0
     - +6.9 ps at FF
     - none left by detailed routing
     - 7,492.7 um2; the ECO moves no cell over 3.08 um
   * - `26 <26-beat-fifo-floorplan.rst>`_
     - ``193b267``
     - ``rbs_top`` of A0, detoured tree chains pulled to their ends
     - GDS, whole sign-off run, FAIL on ``levels`` only
     - +46.3 / +741.0 ps
     - 0
     - +7.8 ps at FF
     - none left by detailed routing
     - 3,363.5 um2 of its own cells
   * - `26 <26-beat-fifo-floorplan.rst>`_
     - ``193b267``
     - ``rbs_top`` of B1, by ECO on it
     - GDS, sign-off's ``slack`` and ``electrical`` only, PASS
     - +45.9 / +741.0 ps
     - 0
     - +4.9 ps at FF
     - none left by detailed routing
     - not read; the ECO moves no cell over 0.32 um
   * - `27 <27-top-clock-slew.rst>`_
     - ``40ec739``
     - ``rbs_top`` of A0, clock pins judged on OpenROAD's extraction with the platform's via resistances
     - GDS, release run, SIGNOFF PASS; flat timing -2.2 ps at ``trace_addr[20]``
     - +46.5 / +741.0 ps
     - 0
     - +7.8 ps at FF
     - none left by detailed routing
     - 3,364.0 um2; worst clock pin 58.0 ps at SS on the sign-off's wires
   * - `27 <27-top-clock-slew.rst>`_
     - ``40ec739``
     - ``rbs_top`` of B1, by ECO on it
     - GDS, release run, SIGNOFF PASS; flat timing -0.1 ps at ``trace_addr[22]``
     - +43.0 ps
     - 0
     - +4.8 ps at FF
     - none left by detailed routing
     - 3,369.5 um2; the ECO moves no cell over 0.32 um
   * - `28 <28-pack-clock-lead.rst>`_
     - ``1fbc04b``
     - ``rbs_top`` of A0, the pack's clock branch leading by up to 25 ps
     - GDS, release run, SIGNOFF PASS; flat timing +2.1 ps (inside the pack), ``trace_addr[20]`` +4.3 ps
     - +36.0 / +741.1 ps
     - 0
     - +8.9 ps at FF
     - none left by detailed routing
     - 3,479.2 um2; worst clock pin 59.2 ps at SS on the sign-off's wires
   * - `28 <28-pack-clock-lead.rst>`_
     - ``1fbc04b``
     - ``rbs_top`` of B1, by ECO on it
     - GDS, release run, SIGNOFF PASS; flat timing +6.4 ps at ``trace_addr[15]``
     - +39.1 / +741.1 ps
     - 0
     - +3.9 ps at FF
     - none left by detailed routing
     - 3,490.9 um2; the ECO moves no cell over 0.49 um
