Runs
====

One row for each run that decided something. Setup figures are func mode at the slow
corner, hold at the fast corner. Each record in this folder gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane count, 1/2/3 lanes
     - before 8d3de56
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,877 / 6,597 / 8,447 with scan flops
     - ``lanes.rst``
   * - first placement
     - 6139478
     - placement
     - -11.1
     - -110.7
     - not run
     - none
     - not run
     - 11,756 (design)
     - ``place_stage_cut.rst``
   * - stage re-cut
     - b3d514a
     - placement
     - +40.0
     - 0
     - not run
     - none
     - not run
     - 11,986 (design)
     - ``place_stage_cut.rst``
   * - first full sign-off
     - 0e99ba6 (RTL a411781)
     - GDS, sign-off
     - +37.5
     - 0
     - -69.6 (shift)
     - none
     - 217 judged
     - 7,438.6
     - ``signoff_first.rst``
   * - second full sign-off
     - 9882177 (RTL 27882b7)
     - GDS, sign-off
     - +60.2
     - 0
     - +9.4
     - none
     - 70 judged
     - 7,433.6
     - ``signoff_second.rst``
   * - third full sign-off, recorded
     - da150e9 (RTL 27882b7)
     - GDS, sign-off
     - +57.9
     - 0
     - +9.2
     - none
     - 70 judged
     - 7,452.7
     - ``signoff_third.rst``
   * - stage balance step, fourth sign-off, recorded
     - 740f8b4 (RTL 27882b7)
     - GDS, sign-off OPEN
     - +57.9
     - 0
     - +9.2
     - none
     - 70 judged (open)
     - 7,452.7
     - ``stage_balance.rst``
   * - second review cases, fifth and sixth sign-off, recorded
     - f8512a0 and c051939 (RTL 7ebbf89)
     - GDS, sign-off PASS
     - +56.4
     - 0
     - +11.2
     - none
     - 0 judged
     - 7,454.8
     - ``second_review.rst``
   * - closure at the frozen outline, seventh sign-off, recorded
     - 23d113c (RTL 40bd8b1)
     - GDS, sign-off PASS
     - +32.3
     - 0
     - +12.9
     - none
     - 0 judged
     - 7,283.4
     - ``closure_frozen_outline.rst``
   * - release run, make signoff from a clean checkout
     - 1ee862c (RTL 40bd8b1)
     - GDS, sign-off PASS
     - +32.3
     - 0
     - +12.9
     - none
     - 0 judged
     - 7,283.4
     - ``release.rst``
   * - 1.0 layout timed at 870 ps (plan of the 1.15 GHz grade), no layout change
     - 1ee862c layout, 230c11a scripts
     - timing only
     - -43.4
     - -3,408.2
     - +13.4
     - 
     - 
     - 7,283.4
     - ``fast_grade_plan.rst``
   * - gmc_fast, first layout at 870 ps, first sign-off (power workload at 943 ps)
     - 8fcfb31 flow (RTL 40bd8b1)
     - GDS, sign-off FAIL (power, ir, record)
     - +33.2
     - 0
     - +12.8
     - none
     - 0 judged
     - 7,299.4
     - ``fast_grade_closure.rst``
   * - gmc_fast, same layout, sign-off recorded
     - 03a167c
     - GDS, sign-off PASS
     - +33.2
     - 0
     - +12.8
     - none
     - 0 judged
     - 7,299.4
     - ``fast_grade_closure.rst``
   * - gmc, same flow at 943 ps, sign-off (layout equal to 1.0's)
     - 03a167c
     - GDS, sign-off PASS
     - +32.3
     - 0
     - +12.9
     - none
     - 0 judged
     - 7,283.4
     - ``fast_grade_closure.rst``
   * - release run of 1.1, make signoff for each grade from one clean checkout: gmc
     - 4bd27a7
     - GDS, sign-off PASS
     - +32.3
     - 0
     - +12.9
     - none
     - 0 judged
     - 7,283.4
     - ``release_1_1.rst``
   * - release run of 1.1: gmc_fast
     - 4bd27a7
     - GDS, sign-off PASS
     - +33.2
     - 0
     - +12.8
     - none
     - 0 judged
     - 7,299.4
     - ``release_1_1.rst``
   * - gmc3 trial synthesis
     - dd99008
     - synthesis
     - -156.5 (ideal clocks)
     - -9,942
     - 
     - 
     - 
     - 8,840.8 with scan flops
     - ``gmc3_trial_synthesis.rst``
   * - gmc3 first placement
     - 0e38427
     - placement
     - +22.2
     - 0
     - not run
     - none
     - not run
     - 14,078 (design)
     - ``gmc3_outline.rst``
   * - gmc3 first full pass, first build
     - 0e38427, flow of 1f1f6d9
     - GDS, sign-off of layout and timing
     - +20.5 (flow)
     - 0
     - +12.6
     - none
     - 0 judged
     - 
     - ``gmc3_first_pass.rst``
   * - gmc3 first full pass, second build
     - 9550e41
     - GDS, sign-off of layout and timing, PARTIAL
     - +36.1
     - 0
     - +12.6
     - none
     - 0 judged
     - 9,355.0
     - ``gmc3_first_pass.rst``
   * - three builds from one clean checkout, gmc3 recorded
     - 2257925
     - GDS, sign-off FAIL (faults, a stale patch) for each
     - +32.3 / +33.2 / +36.1
     - 0
     - +12.9 / +12.8 / +12.6
     - none
     - 0 judged
     - 7,283.4 / 7,299.4 / 9,355.0
     - ``three_builds.rst``
   * - three builds from one clean checkout, second run
     - 25d8ce7
     - GDS, sign-off PASS for each; gmc3's SDC read-back misses
     - +32.3 / +33.2 / +36.1
     - 0
     - +12.9 / +12.8 / +12.6
     - none
     - 0 judged
     - 7,283.4 / 7,299.4 / 9,355.0
     - ``three_builds.rst``
   * - hand-off SDC read-back, the two timers
     - 25d8ce7 (layouts), checks of 47a489e
     - own check on the final layouts
     - +27.4 / +23.7 / +29.0 (OpenSTA)
     - 0
     - 
     - 
     - 
     - 
     - ``sdc_readback.rst``
   * - three checks never run before (reorder, netlist reset check, gmc3 final equivalence)
     - 25d8ce7 (layouts)
     - own checks; equivalence INCONCLUSIVE
     - 
     - 
     - 
     - 
     - 
     - 
     - ``unexercised_checks.rst``
   * - gmc3 closure read
     - 25d8ce7 (layouts)
     - measurements on the final layouts
     - +29.0 (OpenROAD, flow SPEF)
     - 0
     - +13.2
     - 
     - 
     - 9,355.0
     - ``gmc3_closure.rst``
   * - gmc3 first global-route pass, trials
     - f27872a to b2d8403
     - routing (flow), gmc3
     - +38.1 after repair on the global routes
     - 0
     - +12.4
     - first pass 702 tracks on 633 edges, then 33 on 33
     - 0 router violations
     - 
     - ``gmc3_global_route.rst``
   * - gmc3 reg_clk root pads, 0 to 7
     - b2d8403 with trial pads
     - GDS (flow), gmc3
     - +36.5 in every trial
     - 0
     - +12.9 in every trial
     - 
     - 
     - 3,012 to 4,158 hold buffers
     - ``gmc3_closure.rst``
   * - recorded sign-off of the three builds
     - 9fce4c9
     - GDS, sign-off PASS for each (``--record``)
     - +41.3 / +31.0 / +58.8
     - 0
     - +12.3 / +12.2 / +11.4
     - first pass 85 / 69 / 34 tracks, none at the end
     - 0 judged
     - 7,276.6 / 7,266.6 / 9,270.8
     - ``release_1_2.rst``
   * - release 1.2, three builds from one clean checkout
     - 7740f0c
     - GDS, sign-off PASS for each, all own checks
     - +41.3 / +31.0 / +58.8
     - 0
     - +12.3 / +12.2 / +11.4
     - none at the end
     - 0 judged
     - 7,276.6 / 7,266.6 / 9,270.8
     - ``release_1_2.rst``
   * - ECO of gmc, first round of scripts
     - before 203eb2a
     - GDS (scratch), gmc_eco, sign-off of logic and timing
     - -205.7 (``map_out_tready`` to ``room_q``)
     - 
     - +12.3
     - 
     - 
     - 
     - ``eco_1_3.rst``
   * - ECO development runs, three builds
     - 203eb2a
     - GDS (scratch), every check but lock and record passed
     - +35.5 / +14.4 / +19.1
     - 0
     - +12.3 / +12.2 / +11.4
     - 
     - 0 judged
     - 7,288.8 / 7,273.7 / 9,276.9
     - ``eco_1_3.rst``
   * - re-spin of gmc from the patched RTL
     - 35f7733's RTL patch
     - GDS, 28 of 28 checks run passed (no lock, record)
     - +48.0
     - 0
     - +12.1
     - 
     - 0 judged
     - 7,285.1
     - ``eco_1_3.rst``
   * - recorded sign-off of the three ECO builds
     - bc149a3 (203eb2a's scripts)
     - GDS, sign-off PASS for each (``--record``)
     - +35.5 / +14.4 / +19.1
     - 0
     - +12.3 / +12.2 / +11.4
     - 
     - 0 judged
     - 7,288.8 / 7,273.7 / 9,276.9
     - ``release_1_3.rst``
   * - first release run of 1.3, six builds side by side
     - df227c3
     - GDS for all six; sign-off PASS for gmc and gmc_fast in one call, four stopped by the out-of-memory killer
     - as recorded (views byte-equal)
     - 0
     - as recorded
     - 
     - 0 judged
     - 
     - ``release_1_3.rst``
   * - release 1.3, six builds from one clean checkout, one call each
     - 97a99cb
     - GDS for all six; sign-off PASS for all six, every own check passed
     - +41.3 / +31.0 / +58.8 / +35.5 / +14.4 / +19.1
     - 0
     - +12.3 / +12.2 / +11.4 / +12.3 / +12.2 / +11.4
     - 
     - 0 judged
     - 7,276.6 / 7,266.6 / 9,270.8 / 7,288.8 / 7,273.7 / 9,276.9
     - ``release_1_3.rst``
   * - first 1.4 baseline, the folded RTL, three builds side by side
     - 21b6142
     - GDS for all three; gmc and gmc_fast failed ``record`` alone (1.3's figures), gmc3 ``electrical`` (two port buffers removed)
     - 
     - 
     - 
     - 
     - 0 judged
     - 
     - ``spin_1_4.rst``
   * - 1.4 baseline, recorded, one call each
     - 6a9aa07
     - GDS for all three; sign-off PASS for each (``--record``); every own check passed but gmc_fast's utilization (54.22%)
     - +53.4 / +29.3 / +15.5
     - 0
     - +10.3 / +12.3 / +10.1
     - 
     - 0 judged
     - 7,290.6 / 7,298.1 / 9,347.0
     - ``spin_1_4.rst``
   * - release run of 1.4, three builds from one clean checkout, one call each (``--record``)
     - 153b712
     - GDS for all three; sign-off PASS for gmc and gmc3, OPEN for gmc_fast (``sdc``, pending); own checks: gmc's stage spread 60.3 ps and gmc_fast's utilization failed
     - +23.4 / +23.2 / +23.7
     - 0
     - +6.6 / +5.6 / +7.4
     - 
     - 0 judged
     - 7,188.6 / 7,178.3 / 9,210.1
     - ``spin_1_4.rst``
   * - gmc of 1.4 after the balance step's fix, one clean checkout, one call (``--record``)
     - 7e0798e
     - GDS; sign-off PASS (``--record``); every own check passed, stage spread 41.4 ps
     - +23.4
     - 0
     - +6.6
     - 
     - 0 judged
     - 7,188.6
     - ``spin_1_4.rst``
   * - development builds after the budget offsets and gmc_fast's synthesis goal, sign-off ``timing`` group only
     - 572fe6a but for ``signoff/pending``
     - GDS for all three; ``timing`` passed for gmc and gmc3, gmc_fast failed only on its stale pending row; gmc_fast's own checks passed (54.16%)
     - +25.8 / +18.6 / +33.3
     - 0
     - +6.4 / +3.9 / +7.7
     - 
     - 
     - 
     - ``spin_1_4.rst``
   * - second release run of 1.4, three builds from one clean checkout, one call each (``--record``)
     - 572fe6a
     - GDS for all three; sign-off PASS for each; every own check passed
     - +25.8 / +18.6 / +33.3
     - 0
     - +6.4 / +3.9 / +7.7
     - 
     - 0 judged
     - 7,193.7 / 7,179.8 / 9,215.8
     - ``spin_1_4.rst``
   * - 1.5 development builds with the spare cells, gmc / gmc_fast / gmc3 (flow and own checks, no sign-off)
     - working tree before ce78897
     - GDS for all three; every own check passed; final DEFs byte-equal to the release run's
     - +21.8 / +19.7 / +11.9 (flow)
     - 0
     - +6.0 / +6.0 / +6.8 (flow)
     - 
     - not run
     - 7,255.5 / 7,257.2 / 9,324.0 with spares
     - ``spin_1_5.rst``
   * - partial sign-off of a development gmc_metal (``frozen``, ``crossings``, ``structure``, ``equiv``, ``rtl``)
     - working tree before bcf5b89
     - metal ECO on a development base; the five checks passed
     - +17.7 (flow)
     - 0
     - +4.9 (flow)
     - 
     - not run
     - 
     - ``spin_1_5.rst``
   * - release run of 1.5, three base builds, then each metal level once its base had ended, one clean checkout, one call each (``--record``)
     - 7a12b09
     - GDS for all six; sign-off PASS for each; every own check passed
     - +27.0 / +25.2 / +26.0; metal +27.0 / +25.2 / +26.0
     - 0
     - +6.1 / +5.9 / +5.8; metal +5.8 / +5.9 / +5.8
     - 
     - 0 judged
     - 7,255.5 / 7,257.2 / 9,324.0 (7,194.3 / 7,196.0 / 9,244.2 without spares)
     - ``spin_1_5.rst``
   * - 1.6 development builds, gmc / gmc_fast / gmc3, with a partial sign-off (17 checks; gmc3 stopped after 12)
     - fa4acf5 (flow), 192baa7 (sign-off)
     - GDS for all three; every check run passed
     - +27.0 / +24.1 / (not reached)
     - 0
     - +5.9 / +5.8 / (not reached)
     - 
     - not run
     - 7,276.6 / 7,299.5 / 9,331.3 with spares
     - ``spin_1_6.rst``
   * - first release run of 1.6, three builds, one clean checkout, one call each (``--record``)
     - 08ad1f8
     - GDS for all three; sign-off PASS for each; ``make check-utilization`` failed on each (54.37 / 54.26 / 54.33%)
     - +27.0 / +24.1 / +22.0
     - 0
     - +5.9 / +5.8 / +6.1
     - 
     - 0 judged
     - 7,276.6 / 7,299.5 / 9,331.3 with spares
     - ``spin_1_6.rst``
   * - synthesis settings for the starting utilization, five trial syntheses to the floorplan, then the three chosen laid out to the hand-off views (flow timing)
     - working tree before 6b79d06
     - floorplan (trials), GDS (chosen); 53.83 / 53.96 / 54.12%
     - +20.6 / +4.0 / +22.7 (flow)
     - 0
     - +7.3 / +6.7 / +7.2 (flow)
     - 
     - not run
     - 
     - ``spin_1_6.rst``
   * - second release run of 1.6, three builds, one clean checkout, one call each (``--record``)
     - 6b79d06
     - GDS for all three; sign-off PASS for each; every own check passed
     - +22.1 / +11.4 / +26.3
     - 0
     - +7.0 / +5.8 / +6.7
     - 
     - 0 judged
     - 7,191.0 / 7,185.4 / 9,298.2 (7,132.4 / 7,124.3 / 9,218.5 without spares)
     - ``spin_1_6.rst``
   * - release run of 1.6.1, three builds, one clean checkout, one call each (``--record``); final DEFs equal to 1.6's
     - 870144c
     - GDS for all three; sign-off PASS for each; every own check passed, the order check included
     - +22.1 / +11.4 / +26.3
     - 0
     - +7.0 / +5.8 / +6.7
     - 
     - 0 judged
     - 7,191.0 / 7,185.4 / 9,298.2 (7,132.4 / 7,124.3 / 9,218.5 without spares)
     - ``spin_1_6.rst``
