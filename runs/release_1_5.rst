Release 1.5: boundaries that end in two dashes
==============================================

Release 1.5 lets a boundary that ends in two dashes match its delimiter lines. The boundary unit
grows by a second compare per stack entry, about 160 cells a walker (47,149 cells synthesized in
the partition against 46,482), and both levels were laid out again from the same scripts. Each run
below was judged on the sign-off command's slack check (``--only slack,clocks,electrical,sdc``) on
its routed databases, and the later ones also on flat timing at FF.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 16 28

   * - run
     - change
     - partition setup / hold
     - top setup / hold
     - result
   * - A
     - the boundary unit's second compare (commit 7e8d204)
     - +3.3 / +5.9 ps (flow)
     - -23.5 / +9.1 ps (flow)
     - top fails setup on port paths
   * - B
     - partition leaves take sinks within 80 um (commit 1ae0a7c)
     - +16.0 / +5.4 ps
     - hold -1.4 ps
     - top fails hold in shift at FF
   * - C
     - a delay cell for each input-port path under 20 ps of hold, before the main route
       (commit f6035aa, 235 cells)
     -
     - hold -3.6 ps
     - top fails hold at FF in both modes
   * - D
     - the same after the last repair, with an extraction of its own (commit 0c3ed6a, 125 cells)
     -
     - -10.8 ps (flow)
     - dropped; the extraction also drops the router's patches
   * - E, F
     - one cell for each register under 10 ps on the stage's wires after the last repair, where
       setup has 15 ps (E) or 20 ps (F) (commits b434c47, d6a3a63)
     -
     - F: +14.0 / +0.3 ps
     - E's flow report -0.3 ps; F passes sign-off, flat timing -0.11 ps in shift at FF
   * - G
     - cells before the last repair, held, aiming at 16 ps with up to two a register (commits
       02bd748, caf8084, 135 cells); the layout inputs of the release
     - +16.0 / +5.4 ps
     - +6.7 / +4.5 ps
     - passes; flat timing +4.1 ps hold in shift and +3.6 ps in function at FF

Run A: a deeper partition tree
------------------------------

The partition met setup in its own flow (+3.3 ps), but its clock tree came out a level deeper
than in release 1.4 (904 leaf buffers against 697, seven levels against six). The context
buffers' gated groups of 343 registers stood up to 90 um tall, and with the leaves held to 60 um
each group split into leaves of about ten registers, with BUFx4 at most of them. The views'
longest clock path rose from 235 to 271 ps. The top balances its own registers against the
partitions' mean arrival, which its ECO stage read at 495.9 ps (pins + 256.2) against 454.8 ps
(pins + 236.3) in release 1.4, and its port paths missed setup by up to 23.5 ps:

::

    -23.5 ps  segment_data[172] -> u_segment_dispatcher.u_input_buffer.out_data[260]
    -19.8 ps  state_ready -> u_record_merge.u_state_buffer.out_data[15]

With leaves of up to 64 sinks within 80 um (run B) the tree has 738 leaves, the partition's mean
insertion fell by about 6 ps, and the top met setup in its flow with 19.5 ps and at sign-off.

Runs B to G: hold from the input ports at FF
--------------------------------------------

Run B missed one hold check at sign-off:

::

    fail hold/shift/FF: -0.001406 ns, record_ready to u_record_merge.pending_records[3]$_DFF_P_/D

The same path read +15.0 ps in the flow's final report and +6.6 ps on the ECO stage's own wires.
Sign-off's capture clock at that register came 24 ps later than the flow's, against a reference
register 7.5 ps later, so sign-off reads hold from the input ports into the record merge about
8 ps below the ECO stage. The last repair's hold margin of 10 ps could not pad the path, because
its setup margin of 15 ps held it back.

Run C padded before the main route, where the estimates of the removed hold buffers' nets still
stood, and moved the miss to the pending count's bit 1 (-3.6 ps). Run D's extraction after the
last repair dropped the router's patches, and its flow report missed setup. Runs E and F padded
after the last repair: one cell took bit 1 to -0.3 ps of setup in the flow's report (E), and
without it flat timing read bit 1 at -0.11 ps in shift at FF (F). Run G pads before the last repair
and holds the cells, so that the repair wins back their setup: each register under 16 ps on the
stage's wires takes one cell for every 7 ps short, two at most, where its setup allows.

Run G: figures
--------------

The cells cost the padded segment inputs their setup: the top's worst setup fell from +14.0 ps
(run F) to +6.7 ps, from ``segment_data[116]`` into the dispatcher's input buffer.

::

    func/SS setup   +6.7 ps      func/FF hold   +6.1 ps      shift/FF hold   +4.5 ps
    flat timing, FF: shift hold +4.1 ps, func hold +3.6 ps

The slack figures of runs B and C other than the misses were not kept. The release run below built
the same layouts as run G.

Release run
-----------

``make signoff`` in a clean clone of commit 2545472 with an empty build folder built the same
layouts as run G and ran in 7,295 s, beside a CI dry run in another clone. Both levels ended in
SIGNOFF PASS, and every project check passed:

::

    partition   setup +16.0 ps at SS, hold +5.4 ps at FF, drop 0.486% VDD / 0.469% VSS
    top         setup +6.7 ps at SS, hold +4.5 ps at FF (shift), drop 1.724% / 1.471%
    flat        setup +7.7 ps at SS, hold +3.6 ps at FF (function), +4.1 ps (shift)
    clock tree  core_clk insertion 538.2 ps, block skew 74.4 ps, partition pins 6.2 ps at SS
    read path   +27.2 ps at 625 ps, +91.8 ps at 689.6 ps

The hand-off check passed at both levels: the top's views agree with its layout within 0.68 ps
at the slow corner, 0.84 ps at the typical and 0.34 ps at the fast, and the drop-in trial's
timing check found no failure. Release 1.4's gap on ``segment_valid`` and ``state_ready``, where
the model writer sped up an arc for two inputs reached from one port, did not appear on these
layouts. The writer is unchanged, so another layout can show it again.

The top's tree is later than in release 1.4 (538.2 ps against 457.5 ps to the latest ``core_clk``
sink, and 74.4 ps of skew across the block against 59.4 ps), because its registers and the
partitions' pins follow the partitions' later mean arrival. Both stay within the specification's
650 ps and 120 ps.

Not run
-------

``make release``, ``make view-gap`` and ``make placed-cells`` were not run on this release.
