Runs
====

Each run that decided something has a record beside this file. Setup figures are at the slow
corner and hold figures at the fast corner, on extracted wires, from the sign-off command where
the run had one and from the flow's own reports otherwise. Area is the standard cells' and
macros' area over the core. Paths through the state macros rest on their typical-only view,
so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - commit
   * - ``match_partition_first_layout``
     - partition
     - detailed route
     - -6.9
     - -15.9
     - -14.0
     - 0
     - 0
     - 17,374 um2, 67.7%
     - fc7887d
   * - ``match_engine_floorplan``
     - top
     - detailed route
     - -92.1
     - not recorded
     - +4.1
     - 0
     - 0
     - not recorded
     - fc7887d
   * - ``match_partition_closure``
     - partition
     - detailed route
     - -17.9
     - -841.1
     - -5.9
     - 0
     - 0
     - 17,397 um2, 67.4%
     - acaa86b
   * - ``match_partition_closure``
     - partition
     - ECO round, sign-off
     - -4.5
     - -27.0
     - -4.6
     - 0
     - 0
     - 17,548 um2, 68.0%
     - acaa86b
   * - ``match_engine_closure``
     - top
     - detailed route
     - -39.2
     - -617.3
     - +6.3
     - 0
     - 0
     - 162,641 um2, 79.8%
     - e4f3d52
   * - ``match_engine_closure``
     - top
     - detailed route, sign-off
     - +1.8
     - 0
     - +7.8
     - 0
     - not finished
     - 163,209 um2, 80.1%
     - 4766808
   * - ``match_partition_power_grid``
     - partition
     - ECO round, sign-off grid, power, ir, routing
     - flow +1.2
     - 0
     - flow -8.5
     - 0
     - 0
     - not recorded
     - 57861ae
   * - ``final_signoff`` (partition)
     - partition
     - whole sign-off on the final layout
     - +1.6
     - 0
     - +2.8
     - 0
     - 0
     - 11,955 um2 cells, 5,778 um2 macros
     - 021b29a
   * - ``final_signoff`` (top)
     - top
     - sign-off on the final layout, all but DRC and mutants
     - +7.9
     - 0
     - -17.3 (shift), +9.3 (functional)
     - 0
     - 0
     - 3,825 um2 cells
     - 9340044
   * - ``drop_and_clock_balance`` (partition)
     - partition
     - whole sign-off on the rebuilt layout, SIGNOFF PASS
     - +1.8
     - 0
     - +5.6
     - 0
     - 0
     - 11,939 um2 cells
     - b9fcf9d
   * - ``drop_and_clock_balance`` (top)
     - top
     - ECO round, whole sign-off, SIGNOFF PASS
     - +10.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,792 um2 cells
     - 4db8a6c
   * - ``top_ports_and_modes``
     - top
     - ECO round, sign-off timing checks, flat timing
     - +1.6
     - 0
     - +12.0
     - 0
     - 0
     - 164,074 um2, 80.4% (flow)
     - 7318a8b
   * - ``match_partition_placed_size``
     - partition
     - ECO round, sign-off timing and clocks
     - -7.3
     - -83.5
     - +5.5
     - not recorded
     - 0
     - 17,073 um2 cells
     - c441242
   * - ``release_1_0``
     - partition
     - whole sign-off with the release bars, SIGNOFF PASS
     - +3.7
     - 0
     - +4.0
     - 0
     - 0
     - 11,273 um2 cells
     - 8045ac2
   * - ``release_1_0``
     - top
     - whole sign-off with the release bars, SIGNOFF PASS
     - +24.1
     - 0
     - +11.8
     - 0
     - 0
     - 3,847 um2 cells
     - 8045ac2
   * - ``match_partition_area``
     - partition
     - ECO round, sign-off timing, electrical and clocks
     - +15.9
     - 0
     - +6.3
     - 1 track (global route)
     - 0
     - 10,966 um2 cells
     - 639ddd2
   * - ``match_engine_area``
     - top
     - ECO round, sign-off timing, electrical and clocks
     - +27.0
     - 0
     - +10.4
     - 0
     - 0
     - not recorded
     - 7a1279f
   * - ``release_1_1``
     - partition
     - whole sign-off with ``--record`` and with the release bars, SIGNOFF PASS
     - +15.9
     - 0
     - +6.3
     - 1 track (global route)
     - 0
     - 10,966 um2 cells
     - 639ddd2
   * - ``release_1_1``
     - top
     - whole sign-off with ``--record`` and with the release bars, SIGNOFF PASS
     - +6.9
     - 0
     - +12.2
     - 1 track (global route)
     - 0
     - 3,533 um2 cells
     - 639ddd2
   * - ``drop_in``
     - two engines in a trial outline
     - routed, supply joined, interface timed, GDS merged
     - +44.3 on the west and east ports (the channel's ports leave no room)
     - 0
     - +26.1
     - 0
     - 0
     - 652.4 x 686.1 um outline
     - c0658c0
   * - ``release_1_2``
     - partition
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +30.0
     - 0
     - +5.6
     - 1 track (global route)
     - 0
     - 10,995 um2 cells
     - c0658c0
   * - ``release_1_2``
     - top
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +7.5
     - 0
     - +10.4
     - 0
     - 0
     - 3,546 um2 cells
     - c0658c0
   * - ``release_1_2``
     - top
     - whole sign-off, clocks FAIL (port skew 35.2 ps), stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - c21d0e9
   * - ``release_1_2``
     - top
     - whole sign-off SIGNOFF PASS, flat timing FAIL (-9.9 ps at SS)
     - +7.5
     - 0
     - +10.4
     - 0
     - 0
     - 3,546 um2 cells
     - 3e23107

   * - ``grade_1_6``
     - partition
     - first 625 ps layout, sign-off slack, electrical and clocks
     - +26.0
     - 0
     - +5.4
     - not recorded
     - not recorded
     - not recorded
     - fada4ee
   * - ``grade_1_6``
     - top
     - constraints only, the flow's repair round
     - -307.4
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - fada4ee, before its top changes
   * - ``grade_1_6``
     - top
     - divider behind the control delay, reset gates by the samplers; sign-off slack
     - +10.3
     - 0
     - +4.8
     - not recorded
     - not recorded
     - not recorded
     - fada4ee
   * - ``grade_1_6``
     - top
     - sign-off slack FAIL (record inputs, stale port reference)
     - -0.5
     - -0.7
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 231f6f9
   * - ``grade_1_6``
     - top
     - sign-off slack passing, clocks FAIL (port skew 31.4 ps)
     - +14.0
     - 0
     - +8.7
     - not recorded
     - not recorded
     - not recorded
     - b6185da
   * - ``grade_1_6``
     - top
     - sign-off slack and clocks passing, flat hold FAIL (-13.0 ps at FF)
     - +20.4
     - 0
     - +2.5
     - not recorded
     - not recorded
     - not recorded
     - 237ce78
   * - ``grade_1_6``
     - top
     - sign-off slack and clocks passing, flat timing and clock tree passing
     - +19.7
     - 0
     - +2.5
     - not recorded
     - not recorded
     - not recorded
     - 6b5029d
   * - ``grade_1_6``
     - partition
     - release run, whole sign-off with ``--record``, SIGNOFF PASS
     - +26.0
     - 0
     - +5.4
     - not recorded
     - 0
     - 11,078 um2 cells
     - d7c7a4f
   * - ``grade_1_6``
     - top
     - release run, whole sign-off with ``--record``, SIGNOFF PASS
     - +11.7
     - 0
     - +8.9
     - not recorded
     - 0
     - 3,882 um2 cells
     - d7c7a4f
   * - ``release_1_4``, run A
     - top
     - sign-off slack on the routed database
     - -57.0
     - not recorded
     - +11.6
     - not recorded
     - 0
     - not recorded
     - a5c767f
   * - ``release_1_4``, run C
     - top
     - sign-off slack on the routed database
     - -11.1
     - -12.4
     - +2.3
     - not recorded
     - 0
     - not recorded
     - 86a47bf
   * - ``release_1_4``
     - partition
     - release run, whole sign-off with ``--record``, SIGNOFF PASS
     - +14.1
     - 0
     - +4.6
     - not recorded
     - 0
     - 11,079 um2 cells
     - 5059b44
   * - ``release_1_4``
     - top
     - release run, whole sign-off with ``--record``, SIGNOFF PASS
     - +3.1
     - 0
     - +2.3
     - not recorded
     - 0
     - 3,854 um2 cells
     - 5059b44
   * - ``release_1_5``, run A
     - top
     - ECO stage, the flow's own report
     - -23.5
     - -490.3
     - +9.1
     - not recorded
     - 0
     - not recorded
     - 7e8d204
   * - ``release_1_5``, run B
     - top
     - sign-off slack on the routed database
     - not kept
     - not kept
     - -1.4
     - not recorded
     - 0
     - not recorded
     - 1ae0a7c
   * - ``release_1_5``, run F
     - top
     - sign-off slack on the routed database
     - +14.0
     - 0
     - +0.3
     - not recorded
     - 0
     - not recorded
     - d6a3a63
   * - ``release_1_5``
     - partition
     - release run, whole sign-off with ``--record``, SIGNOFF PASS
     - +16.0
     - 0
     - +5.4
     - not recorded
     - 0
     - 11,137 um2 cells
     - 2545472
   * - ``release_1_5``
     - top
     - release run, whole sign-off with ``--record``, SIGNOFF PASS
     - +6.7
     - 0
     - +4.5
     - not recorded
     - 0
     - 3,836 um2 cells
     - 2545472
