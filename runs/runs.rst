Runs
====

Every run that decided something, in order. Timing is at SS in func mode, setup WNS and TNS in ps, hold at FF in ps, from signoff where the run reached it and from the flow's report otherwise. Rows from grade-study on are timed at the 1.0 GHz grade's 1.000 ns, the others at 1.111 ns. Area is standard-cell area in um2 without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - N
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial-n4-util40
     - 4
     - detailed placement
     - +87.8
     - 0
     - 
     - 
     - 
     - 1628
     - 01_size_and_floorplan
   * - floorplan-n4-util52
     - 4
     - floorplan (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 01_size_and_floorplan
   * - floorplan-n3-util52
     - 3
     - floorplan (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 01_size_and_floorplan
   * - floorplan-n5-util52-halo
     - 5
     - floorplan (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 01_size_and_floorplan
   * - floorplan-n5-util52-stacked
     - 5
     - pins (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 01_size_and_floorplan
   * - place-n5-edges
     - 5
     - detailed placement
     - +78.5
     - 0
     - 
     - 
     - 
     - 
     - 01_size_and_floorplan
   * - run4
     - 5
     - GDS
     - +6.6
     - 0
     - +3.0
     - 0
     - 0
     - 1998
     - 02_clock_tree_and_route
   * - run6
     - 5
     - GDS
     - +20.9
     - 0
     - +1.8
     - 0
     - 0
     - 2007
     - 02_clock_tree_and_route
   * - signoff-848c5cf
     - 5
     - whole sign-off
     - +20.9
     - 0
     - +1.8
     - 0
     - 0
     - 2007
     - 03_first_signoff
   * - clock-layers-m5
     - 5
     - global route (stopped)
     - +5.8
     - 0
     - 
     - 0
     - 
     - 
     - 03_first_signoff
   * - slew-200
     - 5
     - final database
     - +20.8
     - 0
     - +0.3
     - 0
     - 0
     - 
     - 03_first_signoff
   * - signoff-final
     - 5
     - whole sign-off
     - +20.8
     - 0
     - +0.3
     - 0
     - 0
     - 2106
     - 04_final_signoff
   * - fp52-base
     - 5
     - GDS
     - +24.5
     - 0
     - +10.0
     - 0
     - 0
     - 1977
     - 08_floorplan
   * - signoff-fp52-base
     - 5
     - whole sign-off (failed: hold at value inputs, record)
     - +53.7
     - 0
     - -17.4 (SS)
     - 0
     - 0
     - 1977
     - 08_floorplan
   * - eco-200-hold10 (old outline)
     - 5
     - ECO database
     - +22.5
     - 0
     - +10.1
     - 0
     - 0
     - 
     - 06_eco
   * - trunk-run1
     - 5
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 07_clock_tree
   * - trunk-run2
     - 5
     - detailed route
     - +29.8 (global route)
     - 0
     - +7.4 (global route)
     - 0
     - 0
     - 
     - 07_clock_tree
   * - final
     - 5
     - hand-off views
     - +36.6
     - 0
     - +4.5
     - 0
     - 0
     - 1971
     - 09_final
   * - signoff-final-8a4fd3e
     - 5
     - whole sign-off, SIGNOFF PASS
     - +35.5
     - 0
     - +2.7
     - 0
     - 0
     - 1971
     - 09_final
   * - release-fbf8d8f (clean make signoff)
     - 5
     - whole sign-off, SIGNOFF PASS
     - +35.5
     - 0
     - +2.7
     - 0
     - 0
     - 1971
     - 10_release
   * - release-fbf8d8f (--release)
     - 5
     - release sign-off, SIGNOFF PASS
     - +35.5
     - 0
     - +2.7
     - 0
     - 0
     - 1971
     - 10_release
   * - notage-on-1.0 (1.1 bench, 1.0 RTL)
     - 5
     - bench, run notage failed as it should
     - 
     - 
     - 
     - 
     - 
     - 
     - 11_notage_on_1_0
   * - eco1-dev (1.1 ECO on the 1.0 database)
     - 5
     - whole sign-off of vbp_eco1, SIGNOFF PASS
     - +53.2
     - 0
     - +8.2
     - 0
     - 0
     - 1973
     - 12_eco_1_1
   * - release-d420e3f (clean make signoff, both configurations)
     - 5
     - whole sign-off of vbp and vbp_eco1, SIGNOFF PASS
     - +53.2
     - 0
     - +8.2
     - 0
     - 0
     - 1973
     - 13_release_1_1
   * - release-d420e3f (--release, both configurations)
     - 5
     - release sign-off of vbp and vbp_eco1, SIGNOFF PASS
     - +53.2
     - 0
     - +8.2
     - 0
     - 0
     - 1973
     - 13_release_1_1
   * - grade-study (routed 1.1 under the 1.000 ns constraints)
     - 5
     - timing study, 3 endpoints failing
     - -55.6
     - -111.5
     - 
     - 
     - 
     - 1973
     - 14_grade_study
   * - grade-1 (1.0 GHz grade, first run)
     - 5
     - routed ECO, views stopped on an SDC variable
     - +31.1
     - 0
     - +5.2
     - 0
     - 0
     - 
     - 15_grade_1000
   * - grade-2 (1.0 GHz grade, ECO on the model's constraints)
     - 5
     - whole sign-off of vbp_1000, SIGNOFF PASS
     - +32.5
     - 0
     - +7.2
     - 0
     - 0
     - 1977
     - 15_grade_1000
   * - release-4150091 (clean make signoff, three configurations)
     - 5
     - whole sign-off of vbp, vbp_eco1 and vbp_1000, SIGNOFF PASS
     - +32.5
     - 0
     - +7.2
     - 0
     - 0
     - 1977
     - 16_release_2_0
   * - release-4150091 (--release, three configurations)
     - 5
     - release sign-off of vbp, vbp_eco1 and vbp_1000, SIGNOFF PASS
     - +32.5
     - 0
     - +7.2
     - 0
     - 0
     - 1977
     - 16_release_2_0
   * - weak-on-2.0 (bench of 2.1 on the 2.0 RTL)
     - 5
     - bench, run weak fails at trace cycle 473 as it should
     - 
     - 
     - 
     - 
     - 
     - 
     - 17_weak_on_2_0
   * - spare-1
     - 5
     - routed ECO, stopped on the tie cell's and tie net's shared SPEF name
     - +16.3
     - 0
     - 
     - 0
     - 0
     - 
     - 18_spare_base
   * - spare-2
     - 5
     - views, flat synthesis
     - +43.0
     - 0
     - +8.0
     - 0
     - 0
     - 2026
     - 18_spare_base
   * - eco2-1 (on spare-2)
     - 5
     - frozen fails on M1 (V1 enclosures), equiv undecided on history[1], [3], [5]
     - 
     - 
     - 
     - 
     - 0
     - 2026
     - 19_eco_2_1
   * - spare-3
     - 5
     - sign-off of vbp_1000_spare, SIGNOFF PASS
     - +40.5
     - 0
     - +8.2
     - 0
     - 0
     - 2215
     - 18_spare_base
   * - eco2-2 (on spare-3)
     - 5
     - sign-off of vbp_eco2, SIGNOFF PASS, 18 nets rerouted, no cell changed
     - +40.5
     - 0
     - +8.2
     - 0
     - 0
     - 2215
     - 19_eco_2_1
   * - release-8eda800 (--release, five configurations)
     - 5
     - release sign-off of vbp, vbp_eco1, vbp_1000, vbp_1000_spare and vbp_eco2, SIGNOFF PASS
     - +40.5
     - 0
     - +8.2
     - 0
     - 0
     - 2215
     - 20_release_2_1
   * - ref-2.1 (clean rebuild of 6cc7469)
     - 5
     - rebuild of the five configurations of 2.1 as the reference of 3.0; sign-off of vbp_1000_spare, SIGNOFF PASS with the release record's figures
     - +40.5
     - 0
     - +8.2
     - 0
     - 0
     - 2215
     - 21_compact
   * - compact-1
     - 5
     - global route; clock tree 84.0 ps of skew and 359.6 ps of insertion, 918 hold buffers on the value inputs
     - +9.0
     - 0
     - 
     - 0
     - 
     - 2240
     - 21_compact
   * - compact-2
     - 5
     - repair after the clock tree, value valids -34.8 ps behind a 161 ps hold buffer
     - -34.8
     - -106.2
     - 
     - 
     - 
     - 2186
     - 21_compact
   * - compact-3
     - 5
     - repair after the clock tree, detailed placement failed on 7 flops of the 2.16 um value strip
     - 
     - 
     - 
     - 
     - 
     - 
     - 21_compact
   * - compact-4
     - 5
     - global route; clock insertion 358.9 ps, over the specification's 350 ps
     - +6.3
     - 0
     - +9.4
     - 0
     - 
     - 2254
     - 21_compact
   * - compact-5
     - 5
     - clock tree without a value region, regions still climbing to 310 ps, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 21_compact
   * - compact-6
     - 5
     - sign-off of vbp_compact, SIGNOFF FAIL on slack: one value input -1.2 ps at SS behind two HB4xp67 in series
     - -1.2
     - -1.2
     - +9.1
     - 0
     - 0
     - 2271
     - 21_compact
   * - compact-7
     - 5
     - routed ECO with a 20 ps setup margin on hold repair, the same 97 HB4xp67, stopped
     - +2.9
     - 0
     - +7.9
     - 0
     - 0
     - 
     - 21_compact
   * - compact-8
     - 5
     - sign-off of vbp_compact, SIGNOFF PASS
     - +4.3
     - 0
     - +9.1
     - 0
     - 0
     - 2268
     - 21_compact
   * - release-d71bcdb (--release, six configurations)
     - 5
     - release sign-off of vbp, vbp_eco1, vbp_1000, vbp_1000_spare, vbp_eco2 and vbp_compact, SIGNOFF PASS
     - +4.3
     - 0
     - +9.1
     - 0
     - 0
     - 2268
     - 22_release_3_0
   * - small-floorplan-1
     - 3
     - floorplan (failed): 59.91% of the L against a first plan of 62%
     - 
     - 
     - 
     - 
     - 
     - 
     - 23_small
   * - small-place-1
     - 3
     - detailed placement of 2.1's RTL at N = 3, fold class +125.8 ps with ideal clocks, stopped for the fold patch
     - +18.8
     - 0
     - 
     - 
     - 
     - 
     - 23_small
   * - small-1
     - 3
     - sign-off of vbp_small, SIGNOFF PASS
     - +20.1
     - 0
     - +8.0
     - 0
     - 0
     - 1864
     - 23_small
   * - ref-3.0 (clean rebuild of 7e3eb88)
     - 5
     - rebuild of the six configurations of 3.0 as the reference of 4.0, to their views
     - 
     - 
     - 
     - 
     - 
     - 
     - 24_release_4_0
   * - release-203354e (--release, seven configurations)
     - 3
     - release sign-off of vbp, vbp_eco1, vbp_1000, vbp_1000_spare, vbp_eco2, vbp_compact and vbp_small, SIGNOFF PASS
     - +20.1
     - 0
     - +8.0
     - 0
     - 0
     - 1864
     - 24_release_4_0
   * - mend-1 (4.0, held-wire route of 2.1's procedure)
     - 3
     - metal-only ECO route on M2 to M6, stopped with 6 router violations against held wiring
     - 
     - 
     - 
     - 
     - 6
     - 
     - 25_write_enable
   * - mend-2 (2.1, 3.0, 4.0, flow's router, first netlists)
     - 5
     - metal-only ECOs routed and their views; 2.2 missed setup at SS (figures of 2.2)
     - -12.2
     - -42.6
     - +8.2
     - 0
     - 0
     - 
     - 25_write_enable
   * - mend-3 (2.2, 3.1, 4.1)
     - 5
     - SIGNOFF PASS vbp_2_2, vbp_3_1 and vbp_4_1 (figures of 2.2)
     - +40.3
     - 0
     - +8.2
     - 0
     - 0
     - 2215
     - 25_write_enable
   * - mend12-eco (ECO of 75 new cells on 1.1)
     - 5
     - sign-off failed equiv only: history[0] undecided (timed at 1.111 ns)
     - +55.2
     - 0
     - +8.2
     - 0
     - 0
     - 
     - 25_write_enable
   * - mend12-run (new run of 1.0's flow on the mended 1.1 sources)
     - 5
     - SIGNOFF PASS vbp_1_2 (timed at 1.111 ns)
     - +37.2
     - 0
     - +8.1
     - 0
     - 0
     - 2000
     - 25_write_enable
   * - config-transfer (directed run on rtl/ and the sources of 1.2, 2.2 and 4.1, and on the two faults)
     - 5
     - directed run passes on every source and fails on each fault, RTL only
     - 
     - 
     - 
     - 
     - 
     - 
     - 26_config_transfer
