Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) unless a row says otherwise. Placed slack from
r08 on is ``make placed-timing``, in the functional view with scan and test
mode held at 0; r07 reads the same there.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - note
   * - r01_first_synthesis
     - fee428d
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 154,115 cells (64 lanes), 150,793 (32 lanes)
     - LANES set to 32, nearest the planned 85,000; both far above it
   * - r02_first_placement
     - 3a9e36d
     - placement
     - -1,039
     - -298.8
     - .
     - .
     - .
     - 150,793 cells, 393 x 302 um
     - pre-decoder column lookup and lane write-back
   * - r03_first_route
     - cc6d782
     - GDS
     - -66.9
     - -29.2
     - -2.2
     - .
     - 0
     - 123,327 cells synthesized
     - flow's own figures; lane write-back limits
   * - r04_reread_engine
     - 31e8af5
     - GDS
     - -58.5 (-308 placed)
     - .
     - 158 violations
     - .
     - 0
     - 117,488 cells synthesized, 61,663 um2
     - lanes, pre-decoder and edge registers set the placed slack
   * - r05_timing_closed_in_flow
     - a843d27
     - GDS
     - +24.6 (-223 placed)
     - 0
     - 0 violations
     - 698, none short
     - 0
     - 118,591 cells synthesized, 167,446 after layout
     - flow's figures; sign-off in its own row
   * - r06_skew_bound
     - a843d27 + skew bound
     - GDS
     - +13.1
     - 0
     - 0 violations
     - .
     - 0
     - as r05
     - clock targets met at SS and FF
   * - r07_signoff
     - e772bf2
     - GDS, sign-off
     - +10.0 (-89.9 placed)
     - 0
     - 0 violations
     - .
     - 0
     - 118,878 cells synthesized, 174,251 after layout
     - clocks met; placed slack, one macro's orientation and two abutment pins open
   * - r08_placed_paths
     - e22dd73
     - GDS
     - -4.8 (-146.7 placed)
     - -0.009
     - 0 violations
     - 691
     - 0
     - 119,179 cells synthesized
     - start and abort registered; record r08_r11_placed_paths
   * - r08b_llr_channels
     - e22dd73 + channels
     - placement
     - -79.1 placed
     - .
     - .
     - .
     - .
     - as r08
     - LLR data registers held in their channels; every floorplan item passes
   * - r09_channels_routed
     - cd98522
     - GDS
     - -141.5 (-149.7 placed)
     - .
     - 0 violations
     - 5,057
     - 0
     - .
     - channels squeeze the south-west; 499 slew violations
   * - r10_parity
     - 9dd8e15
     - placement
     - -1,552 placed
     - .
     - .
     - .
     - .
     - .
     - parity gates held in the channels; stopped
   * - r11_no_channels
     - ca3b4ad
     - placement
     - -104.0 placed
     - .
     - .
     - .
     - .
     - .
     - tap valid and start left to the placer
   * - r11t_tap_edge
     - ca3b4ad + tap
     - placement
     - -59.5 placed
     - .
     - .
     - .
     - .
     - .
     - tap valid and start at the west edge; three endpoints below -36
   * - r12_config_reset
     - 57661b9
     - GDS
     - +34.4 (-283.2 placed)
     - 0
     - 1 violation (-0.31)
     - 1,192
     - 0
     - 120,291 cells synthesized
     - record r12_r15_final_layout; sign-off slack 42 of 42
   * - r13_skew_25
     - 5544a4b
     - GDS
     - +19.9 (-88.4 placed)
     - 0
     - 6 violations
     - .
     - 0
     - .
     - 25 ps tree bound: 409.6 ps insertion, 78.6 ps skew
   * - r14_final
     - b5eef6c
     - GDS, sign-off
     - +31.2 (-39.9 placed)
     - 0
     - 0 violations
     - 1,737
     - 0
     - 120,105 cells synthesized, 174,036 after layout
     - hold ECO after routing; record r12_r15_final_layout
   * - r15_final
     - dedb18a
     - GDS, sign-off
     - +38.6 (-39.9 placed)
     - 0
     - 0 violations
     - 1,737
     - 0
     - 120,105 cells synthesized
     - r14 from global route on, routed clock tree evened out; the layout of the whole sign-off run
   * - r16
     - 1632731
     - placement
     - -105.5
     - -11.01
     - .
     - .
     - .
     - .
     - first of the placements after r15; record r16_r34_placed_slack
   * - r20b
     - d5ddeaa
     - placement
     - -202.8
     - -1.00
     - .
     - .
     - .
     - .
     - transfer FIFO held in the reorder buffer's channel: one family short
   * - r22
     - eaa7607
     - placement
     - -45.9
     - -0.64
     - .
     - .
     - .
     - .
     - two endpoints below -36 ps
   * - r28
     - 91fd1dc
     - detailed routing
     - -43.9 placed
     - -0.21 placed
     - .
     - 15,316
     - 563
     - 126,508 cells synthesized, 63.3%
     - best placement of the series; M6 over the posterior column did not route
   * - r32b
     - d6dae7b
     - global routing
     - -11.6 placed
     - -0.04 placed
     - .
     - 13,776
     - .
     - 62.4%
     - without the scatter copies; still the pre-decoder across the column
   * - r33_final
     - 77ca128
     - GDS, sign-off
     - +37.1 (-52.8 placed)
     - 0
     - 0 violations
     - 1,997
     - 0
     - 123,084 cells synthesized, 171,584 after layout
     - syndrome registers held beside the pre-decoder's stores; the layout of
       the whole sign-off run (record r33_signoff)
   * - r35_r53_placed_slack
     - 5cc1260, 0459fe2, 960df2f
     - placement
     - -226.5 to -32.4 placed
     - .
     - .
     - .
     - .
     - .
     - eighteen placements after r33, each answering the families of the
       runs before; r53 is the first within -36 ps
   * - r53_final
     - 960df2f
     - GDS
     - +4.7 (-32.4 placed)
     - 0
     - +5.6
     - 1,699
     - 0
     - 124,906 cells synthesized, 173,772 after layout, 62.3%
     - the landing register and the slot manager held; clocks 371.3 and
       58.2 ps at SS; the layout of the whole sign-off run, SIGNOFF OPEN
       with setup +8.3 ps and hold +4.5 ps (record r53_signoff)
   * - r54_r57_orientation_clock
     - 2b4f594, 8a11a4c, 71b1d14
     - GDS (r54, r55, r56, r57), placement (r55a, r55b)
     - +5.9 (r56; -42.5 placed)
     - 0
     - +5.0
     - 1,215
     - 0
     - 124,906 cells synthesized, 174,462 after layout, 62.4%
     - flip_at from bit 0; LLR bank 1 and the hard-decision store face
       their logic; clock trunks made BUFx16f (SS insertion 379.5 ps);
       r57 (gated trees only) missed insertion at 387.4 ps
   * - r56_signoff
     - 71b1d14
     - GDS, whole sign-off from a clean checkout
     - +6.9 sign-off (+5.9 flow)
     - 0
     - +1.8 (FF)
     - 1,215
     - 0
     - 124,886 standard cells synthesized, 174,462 after layout, 97,658 um2
     - make signoff: SIGNOFF OPEN, 26 checks pass, mutants 25 of 30 open;
       own checks 8 of 8 pass (record r56_signoff)
   * - r56_release
     - 71b1d14
     - release run on the build of r56_signoff
     - +6.9 sign-off
     - 0
     - +1.8 (FF)
     - 1,215
     - 0
     - as r56_signoff
     - signoff --release: SIGNOFF FAIL, 27 checks pass, mutants fails;
       make handoff passes (record r56_signoff)
   * - r58_clock_gate_groups
     - 5f60c32
     - GDS (from r56's placement)
     - +18.5 flow (-42.5 placed)
     - 0
     - +6.9
     - 1,298
     - 0
     - 124,886 standard cells synthesized, 169,737 after layout, 62.4%
     - the registers of interchangeable clock gates shared out by place
       before the tree: SS insertion 352.0 ps (r56: 379.5), skew 56.3 ps,
       3,154 fewer hold cells from the tree stage
   * - r58_signoff
     - ba6ec0b
     - GDS, whole sign-off from a clean checkout
     - +19.6 sign-off (+18.5 flow)
     - 0
     - +7.8 (FF)
     - 1,298
     - 0
     - 124,886 standard cells synthesized, 169,737 after layout, 97,658 um2
     - make signoff: SIGNOFF OPEN, 26 checks pass, mutants 25 of 30 open;
       own checks 8 of 8 pass (record r58_signoff)
   * - r58_release
     - ba6ec0b
     - release run on the build of r58_signoff
     - +19.6 sign-off
     - 0
     - +7.8 (FF)
     - 1,298
     - 0
     - as r58_signoff
     - signoff --release: SIGNOFF FAIL, 27 checks pass, mutants fails;
       make handoff passes (record r58_signoff)
   * - r59_trunks_as_built
     - da3a50a with the trunk swap switched off in a working copy
     - GDS and a whole sign-off run on that build (trial, not kept)
     - +28.4 sign-off (+21.4 flow)
     - 0
     - +3.8 (FF)
     - 1,189
     - 0
     - 124,886 standard cells synthesized, 62.4%
     - trunk buffers as the builder sized them: SS insertion 369.0 ps and
       skew 50.9 ps; SIGNOFF OPEN as r58, hold at FF 4.0 ps lower
   * - r58_hold_causes
     - 8bbee51
     - hold cells of r58 counted by cause, chain hops and SRAM clock pins
       timed at SS and FF, make power at three corners
     - +19.6 sign-off
     - 0
     - +7.8 (FF)
     - 1,298
     - 0
     - 169,737 standard cells, 29,450 of them hold cells
     - baseline of the hold repair at its causes: 16,921 cells on scan inputs
       alone, 7,797 on SRAM inputs alone
   * - r60_hold_at_causes
     - 18e3ebb (trials t70 to t78)
     - GDS, from r58's placement
     - +35.7 flow
     - 0
     - +7.4 (FF, flow)
     - 707
     - 0
     - 148,704 standard cells, 8,646 of them hold cells
     - chains ordered after the tree, SRAMs clocked from their own paths,
       no tree repair in the routing ECO; scan-alone hold cells 1,776
   * - r60_signoff
     - 6fa6c0b
     - make signoff from a clean checkout (build inputs of d76052e)
     - +43.7 sign-off
     - 0
     - +5.7 (FF)
     - 707
     - 0
     - 124,886 standard cells synthesized, 148,704 after layout, 97,658 um2
     - make signoff: SIGNOFF OPEN, 26 checks pass, mutants 25 of 30 open;
       own checks 8 of 8 pass; power at SS, TT and FF below r58's (record
       r60_signoff)
   * - r60_release
     - 6fa6c0b
     - release run on the build of r60_signoff
     - +43.7 sign-off
     - 0
     - +5.7 (FF)
     - 707
     - 0
     - as r60_signoff
     - signoff --release: SIGNOFF FAIL, 27 checks pass, mutants
       fails; make handoff passes, pin table
       unchanged (record r60_signoff)
   * - r60_baseline_room_hold
     - 6fa6c0b (r60 rebuilt)
     - GDS
     - -42.5 placed, +35.7 flow
     - -0.093 placed
     - +5.7 (FF, sign-off parasitics)
     - 707
     - 0
     - as r60
     - overflow by layer and region, 1,838 nets across the east posterior
       column, register-data hold cells by cause, hold endpoints by bound
   * - r61_room_hold_spares
     - e7baf6b (trials t80 to t93)
     - GDS, from the floorplan
     - -163.8 placed, +65.2 flow
     - -0.653 placed
     - +7.5 (FF, flow)
     - 289
     - 0
     - 148,893 standard cells, 1,416 of them spares and 6,948 hold cells
     - one gap in the east posterior column, M6 straps 16.2 um apart, hold
       delay cells after the tree, spare cells; lane regions and narrower
       LLR channels failed in placement
   * - r61_signoff
     - 92a1b20 (release 1.3 at 93bf4dc)
     - make signoff from a clean checkout
     - +73.7 sign-off
     - 0
     - +7.3 (FF)
     - 289
     - 0
     - 124,886 standard cells synthesized, 148,892 after layout (1,416
       spare), 97,658 um2
     - make signoff: SIGNOFF OPEN, 26 checks pass, mutants 25 of 30 open;
       own checks 7 of 8, scan shift passes after the chain search fix;
       power at SS, TT and FF below r60's (record r61_signoff)
   * - r61_release
     - 92a1b20 (release 1.3 at 93bf4dc)
     - release run on the build of r61_signoff
     - +73.7 sign-off
     - 0
     - +7.3 (FF)
     - 289
     - 0
     - as r61_signoff
     - signoff --release: SIGNOFF FAIL, 27 checks pass, mutants
       fails; make handoff passes, pin table
       unchanged but for its run (record r61_signoff)
   * - r62_repairs
     - c380bb8
     - make signoff from a clean checkout, stopped after 19 checks passed
     - +43.9 flow
     - .
     - +6.5
     - 473
     - 0
     - 150,406 standard cells after layout (1,416 spare)
     - repairs of cases shortened, load_starved, load_abandoned and
       reset_window; stopped when the old-sign mask came (record
       r63_repairs)
   * - r63_repairs
     - 0a303df
     - make signoff from a clean checkout
     - +52.6 sign-off
     - 0
     - +7.0 (FF)
     - 362
     - 0
     - 126,266 standard cells synthesized, 149,153 after layout (1,416
       spare), 97,658 um2
     - SIGNOFF FAIL on the stale mutant row alone (mutants 26 of 30 pass);
       own checks 7 of 8, clock skew over every sink fails (record
       r63_repairs)
   * - r63b_signoff
     - 6956658 (build of r63_repairs)
     - signoff run on the build of r63 with the stale mutant row removed
     - +52.6 sign-off
     - 0
     - +7.0 (FF)
     - 362
     - 0
     - as r63_repairs
     - SIGNOFF PASS, 27 checks; the own clock check (skew over every sink)
       and the engine's stop rule stay open (record r63_repairs)
   * - t03_t07_syndrome
     - 73eb82f, 44ced50
     - make flow, to GDS
     - +25.1 to +51.8 flow
     - 0
     - 0 violations
     - 606 to 778
     - 0
     - 138,216 to 138,676 synthesized, 162,479 to 164,479 after layout
     - engine syndrome and SRAM clock trials (record r64_r65_syndrome_stop)
   * - r64_syndrome_stop
     - 4c39def
     - make signoff from a clean checkout
     - +51.2 sign-off
     - 0
     - .
     - 778
     - 0
     - 164,285 standard cells after layout (1,488 spare), 104,510 um2
     - SIGNOFF FAIL on the die area goal alone (30 M7 periods); own checks
       8 of 8 (record r64_r65_syndrome_stop)
   * - r65_syndrome_stop
     - 97ab9df
     - make signoff from a clean checkout
     - +49.8 sign-off
     - 0
     - +4.8 (FF)
     - 353
     - 0
     - 138,216 standard cells synthesized, 167,455 after layout (1,416
       spare), 97,658 um2
     - SIGNOFF OPEN, 23 checks pass; bench, gatesim, coverage and mutants
       open on burst, hazard and sign_change; own clock check fails at SS
       and TT (record r64_r65_syndrome_stop)
   * - t08-t11_clock_skew
     - 4704896 (t11)
     - routing (flow trials from the placement of r65)
     - +38.8 to +27.5 flow
     - 0
     - +5.6 flow (t11)
     - 277 (t09, t11)
     - 0
     - 166,930 to 168,240 standard cells after layout
     - leaf trimming, SRAM floor, clock ECO; skew over every sink at SS from
       71.6 (t08) to 50.2 ps (t11) (record r66_clock_skew)
   * - r66_clock_skew
     - f58de8f
     - make signoff from a clean checkout
     - +31.7 sign-off
     - 0
     - +3.7 (FF)
     - 277
     - 0
     - 138,216 standard cells synthesized, 168,240 after layout (1,416
       spare), 97,658 um2
     - SIGNOFF OPEN, 23 checks pass; bench, gatesim, coverage and mutants
       open on burst, hazard and sign_change; own checks 8 of 8, skew over
       every sink 50.2, 48.4 and 48.0 ps (record r66_clock_skew)
   * - r67_signoff
     - a8fab3a
     - make signoff from a clean checkout
     - +31.7 sign-off
     - 0
     - +3.7 (FF)
     - 277
     - 0
     - databases equal r66's at every stage
     - SIGNOFF FAIL on mutants alone (24 of 30); bench, gatesim and coverage
       pass on the expected files of the stop at zero syndrome; own checks
       8 of 8 (record r67_signoff)
   * - r68_signoff
     - cced541
     - make signoff from a clean checkout
     - +31.7 sign-off
     - 0
     - +3.7 (FF)
     - 277
     - 0
     - databases equal r66's at every stage
     - SIGNOFF OPEN, 27 checks pass, mutants open (24 of 30, listed in
       signoff/pending); own checks 8 of 8 (record r67_signoff)
