.. ----------------------------------------------------------------------
.. runs.rst
.. Table of the layout runs
.. ----------------------------------------------------------------------

====
Runs
====

1. Table
========

Every run that decided something is listed below, with the stage it reached
and its figures at that stage. Slack is the worst at SS (setup) or FF (hold),
in ps, from the flow's own timer unless the stage is sign-off. Overflow is
the global router's count of tracks over capacity. DRC is the router's
violation count after detailed routing. Area is the standard-cell area in
um2 (macros aside). A dash means that the figure was not taken at that
stage.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 14 8 8 8 9 6 8 21

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - chase_dec
     - 7366d03
     - placement, U = 7
     - 0 (+58.7)
     - 0
     - --
     - 25 edges
     - --
     - 3,105
     - r01_partition_size.rst
   * - P2
     - chase_dec
     - cd9b32b
     - placement, U = 8
     - 0 (+47.8)
     - 0
     - --
     - 20 edges
     - --
     - 3,304
     - r01_partition_size.rst
   * - T1
     - sdfec
     - 3aa1a6f
     - global placement, five runs
     - -383 to 0
     - --
     - --
     - 18,689 to 0 edges
     - --
     - --
     - r02_top_placement.rst
   * - P3
     - chase_dec
     - 93f6b1a
     - sign-off, first run
     - --
     - --
     - --
     - 64 tracks
     - 0
     - --
     - r03_partition_signoff.rst
   * - P4
     - chase_dec
     - 93f6b1a
     - sign-off, SIGNOFF PASS
     - 0 (+56.8)
     - 0
     - +7.2
     - 64 tracks
     - 0
     - 3,450
     - r03_partition_signoff.rst
   * - P5
     - chase_dec
     - d430c50
     - sign-off, SIGNOFF PASS
     - 0 (+69.7)
     - 0
     - +3.8
     - --
     - 0
     - 3,442
     - r05_partition_outline.rst
   * - T2
     - sdfec
     - 52e0f20
     - sign-off, partition P4 views
     - 0 (+114.9)
     - 0
     - +6.0
     - 0
     - 0
     - 5,111
     - r06_top_signoff.rst
   * - T3
     - sdfec
     - d430c50
     - sign-off, partition P5 views
     - 0 (+79.2)
     - 0
     - +4.2
     - 0
     - 0
     - 4,967
     - r06_top_signoff.rst
   * - F1
     - both
     - d430c50
     - flat timing of T3 with P5
     - 0 (+63.8)
     - 0
     - -3.0
     - --
     - --
     - --
     - r06_top_signoff.rst
   * - C1
     - both
     - bbd4b9a
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - r04_bench_mutants.rst
   * - P6
     - chase_dec
     - 845f7dc
     - sign-off, SIGNOFF PASS
     - 0 (+69.9)
     - 0
     - +6.6
     - 8 edges
     - 0
     - --
     - r07_partition_closure.rst
   * - P7
     - chase_dec
     - 58855c6
     - sign-off, SIGNOFF PASS
     - 0 (+59.0)
     - 0
     - +8.3
     - 11 edges
     - 0
     - --
     - r07_partition_closure.rst
   * - T4
     - sdfec
     - 07c0e46
     - route, partition P5 views
     - 0 (+63.4)
     - 0
     - +1.4
     - 0
     - 0
     - --
     - r08_top_clock.rst
   * - T5
     - sdfec
     - 12bc7d6
     - route, clock trunk
     - 0 (+117.6)
     - 0
     - -3.7
     - --
     - --
     - --
     - r08_top_clock.rst
   * - T6
     - sdfec
     - f3ab9cc
     - route, clock trunk
     - 0 (+30.1)
     - 0
     - +10.5
     - --
     - --
     - --
     - r08_top_clock.rst
   * - T7
     - sdfec
     - a230713
     - route, tree builder's tree
     - 0 (+138.7)
     - 0
     - +12.6
     - --
     - --
     - --
     - r08_top_clock.rst
   * - T8
     - sdfec
     - c099cc0
     - sign-off timing
     - 0 (+156.0)
     - 0
     - +7.3
     - --
     - 0
     - --
     - r08_top_clock.rst
   * - F2
     - both
     - 428dccc
     - flat timing of T4 with P5
     - 0 (+63.8)
     - 0
     - +1.4
     - --
     - --
     - --
     - r09_views_flat.rst
   * - E1
     - chase_dec_eco
     - bdc8d3e
     - sign-off, record alone fails
     - 0 (+68.1)
     - 0
     - +5.5
     - --
     - 0
     - 3,499
     - r10_eco.rst
   * - E2
     - sdfec_eco
     - bdc8d3e
     - sign-off timing
     - 0 (+69.1)
     - 0
     - +4.7
     - --
     - 0
     - --
     - r10_eco.rst
   * - P8
     - chase_dec
     - 575994b
     - sign-off, SIGNOFF PASS
     - 0 (+59.0)
     - 0
     - +8.3
     - 11 edges
     - 0
     - 3,410
     - r11_closure.rst
   * - T9
     - sdfec
     - 575994b
     - sign-off, SIGNOFF PASS
     - 0 (+89.4)
     - 0
     - +5.8
     - 6 edges
     - 0
     - 4,892
     - r11_closure.rst
   * - F3
     - both
     - 575994b
     - flat timing of T9 with P8
     - 0 (+70.1)
     - 0
     - +4.8
     - --
     - --
     - --
     - r11_closure.rst
   * - E3
     - chase_dec_eco
     - 575994b
     - sign-off, SIGNOFF PASS
     - 0 (+57.9)
     - 0
     - +8.4
     - --
     - 0
     - 3,467
     - r11_closure.rst
   * - E4
     - sdfec_eco
     - 575994b
     - sign-off, SIGNOFF PASS
     - 0 (+56.7)
     - 0
     - +7.1
     - --
     - 0
     - 4,893
     - r11_closure.rst
   * - F4
     - both
     - 575994b
     - flat timing of E4 with E3
     - 0 (+36.0)
     - 0
     - +6.8
     - --
     - --
     - --
     - r11_closure.rst
   * - P9
     - chase_dec
     - f3cc019
     - sign-off, SIGNOFF PASS
     - 0 (+75.7)
     - 0
     - +7.1
     - 1 edge
     - 0
     - 3,398
     - r12_partition.rst
   * - T10a
     - sdfec
     - --
     - final, LVT trunk lined up at SS, P8 views
     - --
     - --
     - --
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - T10b
     - sdfec
     - --
     - flat timing, SLVT trunk lined up at FF, P8 views
     - --
     - --
     - +8.2
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - T11
     - sdfec
     - 0db368b
     - sign-off slack, P9 views
     - 0 (+125.5)
     - 0
     - +5.9
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - T12
     - sdfec
     - 9b0a64f
     - sign-off slack
     - 0 (+159.1)
     - 0
     - +5.4
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - T13
     - sdfec
     - aec12fb
     - sign-off slack, flat timing +7.1
     - 0 (+172.6)
     - 0
     - +8.3
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - R13
     - chase_dec
     - 8261803
     - release run, SIGNOFF PASS
     - 0 (+75.7)
     - 0
     - +7.1
     - 1 edge
     - 0
     - 3,398
     - r13_release_1_1.rst
   * - R13
     - sdfec
     - 8261803
     - release run, SIGNOFF PASS
     - 0 (+172.6)
     - 0
     - +8.3
     - 0
     - 0
     - 4,807
     - r13_release_1_1.rst
   * - R13
     - both
     - 8261803
     - flat timing, frozen
     - 0 (+71.6)
     - 0
     - +7.1
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - R13
     - chase_dec_eco
     - 8261803
     - release run, SIGNOFF PASS
     - 0 (+27.1)
     - 0
     - +7.6
     - --
     - 0
     - 3,455
     - r13_release_1_1.rst
   * - R13
     - sdfec_eco
     - 8261803
     - release run, SIGNOFF PASS
     - 0 (+145.4)
     - 0
     - +8.8
     - --
     - 0
     - 4,807
     - r13_release_1_1.rst
   * - R13
     - both
     - 8261803
     - flat timing, ECO
     - 0 (+14.3)
     - 0
     - +7.3
     - --
     - --
     - --
     - r13_release_1_1.rst
   * - G1
     - chase_dec_1100
     - --
     - sign-off timing, 0.909 ns
     - 0 (+47.2)
     - 0
     - +6.2
     - 49 edges
     - 0
     - --
     - r14_grade_1100.rst
   * - G1
     - sdfec_1100
     - --
     - sign-off timing, 0.909 ns
     - 0 (+75.0)
     - 0
     - +6.4
     - 0
     - --
     - --
     - r14_grade_1100.rst
   * - G1
     - both
     - --
     - flat timing, 0.909 ns
     - 0 (+49.1)
     - 0
     - +3.2
     - --
     - --
     - --
     - r14_grade_1100.rst
   * - G2
     - sdfec_1100
     - 32cdc9c
     - final, closure ECO at the top
     - 0 (+61.0)
     - 0
     - +7.6
     - 0
     - --
     - --
     - r14_grade_1100.rst
   * - G2
     - both
     - 32cdc9c
     - flat timing, 0.909 ns
     - 0 (+49.1)
     - 0
     - +6.4
     - --
     - --
     - --
     - r14_grade_1100.rst
   * - G3
     - chase_dec_1100
     - c63b16d
     - sign-off timing, 0.909 ns
     - 0 (+47.2)
     - 0
     - +6.7
     - 49 edges
     - 0
     - --
     - r14_grade_1100.rst
   * - G3
     - sdfec_1100
     - c63b16d
     - sign-off timing, 0.909 ns
     - 0 (+64.9)
     - 0
     - +8.1
     - 0
     - --
     - --
     - r14_grade_1100.rst
   * - G3
     - both
     - c63b16d
     - flat timing, 0.909 ns
     - 0 (+49.1)
     - 0
     - +7.6
     - --
     - --
     - --
     - r14_grade_1100.rst
   * - R14
     - chase_dec_1100
     - d811149
     - release run, SIGNOFF PASS
     - 0 (+47.2)
     - 0
     - +6.7
     - 49 edges
     - 0
     - 3,465
     - r14_grade_1100.rst
   * - R14
     - sdfec_1100
     - d811149
     - release run, LVS failed (product's partition views)
     - --
     - --
     - --
     - --
     - --
     - --
     - r14_grade_1100.rst
   * - R14g
     - sdfec_1100
     - b34242c
     - rerun of the grade's top, SIGNOFF PASS
     - 0 (+64.9)
     - 0
     - +8.1
     - 0
     - 0
     - --
     - r14_grade_1100.rst
   * - R14g
     - both
     - b34242c
     - flat timing, 0.909 ns
     - 0 (+49.1)
     - 0
     - +7.6
     - --
     - --
     - --
     - r14_grade_1100.rst
   * - R15a
     - all six
     - b6bd873
     - release 1.2 run in one piece, 48 of 48 steps, SIGNOFF PASS
     - --
     - 0
     - --
     - 1 edge
     - 0
     - --
     - r15_hold_cells.rst
   * - H1
     - both
     - dev, before 0ee44d3
     - chains by clock net, sign-off timing
     - 0 (+72.8)
     - 0
     - +4.3
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - H2
     - chase_dec
     - dev, before 0ee44d3
     - earlier receive register clock, not kept
     - 0 (+38.2)
     - 0
     - +5.5
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - H3
     - sdfec
     - dev, before 0ee44d3
     - earlier ``in_`` register clock, not kept, port skew failed
     - --
     - --
     - --
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - H5
     - both
     - dev, before 0ee44d3
     - closure ECO of the product, sign-off timing
     - 0 (+66.4)
     - 0
     - +6.5
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - H6
     - chase_dec
     - dev, before 0ee44d3
     - 15 ps at the ``cw_`` pins, not kept
     - --
     - --
     - --
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - H7
     - both
     - dev, before 0ee44d3
     - setup alone at global route, sign-off timing
     - 0 (+62.0)
     - 0
     - +6.4
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - H8
     - both
     - dev, before 0ee44d3
     - clock wires on M7 at the top, sign-off timing
     - 0 (+60.7)
     - 0
     - +7.7
     - --
     - --
     - --
     - r15_hold_cells.rst
   * - R15
     - chase_dec
     - 0ee44d3
     - release run, SIGNOFF PASS
     - 0 (+60.7)
     - 0
     - +7.8
     - 12 edges
     - 0
     - 3,369
     - r15_hold_cells.rst
   * - R15
     - sdfec
     - 0ee44d3
     - release run, SIGNOFF PASS
     - 0 (+163.6)
     - 0
     - +4.5
     - --
     - 0
     - 4,576
     - r15_hold_cells.rst
   * - R15
     - chase_dec_eco
     - 0ee44d3
     - release run, SIGNOFF PASS
     - 0 (+57.3)
     - 0
     - +7.8
     - --
     - --
     - 3,425
     - r15_hold_cells.rst
   * - R15
     - sdfec_eco
     - 0ee44d3
     - release run, SIGNOFF PASS
     - 0 (+141.1)
     - 0
     - +5.1
     - --
     - --
     - 4,577
     - r15_hold_cells.rst
   * - R15
     - chase_dec_1100
     - 0ee44d3
     - release run, SIGNOFF PASS
     - 0 (+31.2)
     - 0
     - +7.4
     - 38 edges
     - 0
     - 3,421
     - r15_hold_cells.rst
   * - R15
     - sdfec_1100
     - 0ee44d3
     - release run, SIGNOFF PASS
     - 0 (+99.0)
     - 0
     - +8.1
     - --
     - 0
     - 4,656
     - r15_hold_cells.rst
   * - R16a
     - chase_dec
     - a079255
     - release attempt stopped: outline 170.640 um, goals fail (die area 9,030.3 um2)
     - --
     - --
     - --
     - --
     - --
     - 3,371
     - r17_release_1_3_rebuild.rst
   * - R16
     - chase_dec
     - 0d71d6b
     - release run, SIGNOFF PASS
     - 0 (+32.0)
     - 0
     - +8.5
     - 25 edges
     - 0
     - --
     - r16_release_1_3.rst
   * - R16
     - sdfec
     - 0d71d6b
     - release run, SIGNOFF PASS
     - 0 (+129.9)
     - 0
     - +6.6
     - 1 edge
     - 0
     - --
     - r16_release_1_3.rst
   * - R16
     - chase_dec_eco
     - 0d71d6b
     - release run, SIGNOFF PASS
     - 0 (+20.6)
     - 0
     - +7.9
     - --
     - 0
     - --
     - r16_release_1_3.rst
   * - R16
     - sdfec_eco
     - 0d71d6b
     - release run, SIGNOFF PASS
     - 0 (+108.6)
     - 0
     - +7.1
     - --
     - 0
     - --
     - r16_release_1_3.rst
   * - R16
     - chase_dec_1100
     - 0d71d6b
     - release run, SIGNOFF PASS
     - 0 (+51.6)
     - 0
     - +8.4
     - 61 edges
     - 0
     - --
     - r16_release_1_3.rst
   * - R16
     - sdfec_1100
     - 0d71d6b
     - release run, SIGNOFF PASS
     - 0 (+96.3)
     - 0
     - +7.5
     - 1 edge
     - 0
     - --
     - r16_release_1_3.rst
   * - R17
     - chase_dec
     - 0d71d6b
     - release 1.3 built again, SIGNOFF PASS, R16 figures
     - 0 (+32.0)
     - 0
     - +8.5
     - 25 edges
     - 0
     - 3,368
     - r17_release_1_3_rebuild.rst
   * - R17
     - sdfec
     - 0d71d6b
     - release 1.3 built again, SIGNOFF PASS, R16 figures
     - 0 (+129.9)
     - 0
     - +6.6
     - 1 edge
     - 0
     - 4,567
     - r17_release_1_3_rebuild.rst
   * - R17
     - chase_dec_eco
     - 0d71d6b
     - release 1.3 built again, SIGNOFF PASS, R16 figures
     - 0 (+20.6)
     - 0
     - +7.9
     - --
     - 0
     - 3,425
     - r17_release_1_3_rebuild.rst
   * - R17
     - sdfec_eco
     - 0d71d6b
     - release 1.3 built again, SIGNOFF PASS, R16 figures
     - 0 (+108.6)
     - 0
     - +7.1
     - --
     - 0
     - 4,567
     - r17_release_1_3_rebuild.rst
   * - R17
     - chase_dec_1100
     - 0d71d6b
     - release 1.3 built again, SIGNOFF PASS, R16 figures
     - 0 (+51.6)
     - 0
     - +8.4
     - 61 edges
     - 0
     - 3,426
     - r17_release_1_3_rebuild.rst
   * - R17
     - sdfec_1100
     - 0d71d6b
     - release 1.3 built again, SIGNOFF PASS, R16 figures
     - 0 (+96.3)
     - 0
     - +7.5
     - 1 edge
     - 0
     - 4,577
     - r17_release_1_3_rebuild.rst
   * - R17a
     - chase_dec, sdfec
     - b6bd873
     - release 1.2 frozen product built again, power check only
     - --
     - --
     - --
     - --
     - --
     - --
     - r17_release_1_3_rebuild.rst
   * - R18
     - sdfec
     - aa8fd42
     - release 1.3 frozen product built again, sign-off timing only; reset release windows
     - 0 (+129.9)
     - 0
     - +6.6
     - --
     - --
     - --
     - r18_reset_window.rst
