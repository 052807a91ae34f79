Drop, clock balance and the last open ends
==========================================

The whole runs on the first final layouts (record ``final_signoff``) left the partition 0.01
points over its drop share, and the top far over its share, with core_clk spread over 495.6 ps
across the block, one shift-mode hold end and gate-level runs that stopped on an assertion.
This round fixed each of them on the layouts, and one RTL change was made for a failing test.

Top drop
--------

The top's run read 17.3% on VDD and 14.0% on VSS, worst at ``u_partition_4`` (321.0, 105.0 um),
which is the middle of that partition. The analysis draws a hardened block's current at the
middle of each of its supply pin shapes. The partition's LEF gave each M6 strap as one shape
across the whole partition, so the analysis put all of a strap's current at x = 321.0 um, which
lies under the M7 gap for the clock trunk and the table bus. The currents file showed it running
up to 21 um along 0.288 um M6 straps to the nearest M7 strap:

::

    M6,320.6800,277.3290,M6,321.0300,277.3290,1.849e-02     (18.5 mA into one strap's middle)
    M6,321.0300,40.1670,M6,342.2800,40.1670,3.798e-03       (u_partition_4, 21.3 um to the next M7)

In the layout, the top's M7 straps cross every partition strap every 5.4 um, and the current
enters there. The partition's views now write each M6 strap as 5.4 um pieces, one for each M7
strap, broken midway between them. The metal is unchanged, and the partition's own database
keeps its whole straps. The top's grid script fails where an M7 strap crosses a break (it did,
with every break moved 2.7 um onto the straps).

The modeled bumps fed each M9 strap under a pad at one 2 um point. A 16 um pad touches the
strap along its whole width, so each strap under a pad now gets a point every 2 um of the pad.

We repeated the sign-off's drop analysis on the earlier routed top, in a scratch folder, with
each change:

.. list-table::
   :header-rows: 1

   * - top model
     - VDD drop
     - worst point
   * - whole straps, one point per strap under a pad (sign-off run)
     - 17.31%
     - ``u_partition_4`` (321.0, 105.0)
   * - pin pieces
     - 2.46%
     - clock trunk buffer in the middle channel (321.9, 177.9)
   * - pin pieces, pad points along the straps
     - 1.75% (VSS 1.44%)
     - the same buffer

The remaining worst point lies in the middle channel under the M7 gap, where the trunk's
buffers and the response registers draw from M6 straps up to 21 um from an M7 strap.

Partition drop
--------------

The partition's worst point (0.510% of VDD) was ``clkbuf_5_3_0_clk`` at (84.9, 31.1 um), in a
row with the tree's level-1, level-2 and level-4 buffers beside it, all drawing through one
rail section between two M5 straps. Every buffer above the leaves (266 of them) now keeps 20
sites free on either side during legalisation. The whole run on the rebuilt partition read
0.411% on VDD and 0.365% on VSS, with the worst point still in that cluster
(``clkbuf_2_1__f_clk`` at 89.2, 31.1 um).

Clock balance
-------------

The tree stage balanced the partition pins and the top's registers on estimated wires. Routed
and extracted, the middle column's pins came 48 ps before the outer columns' (189.5 against
237.2 ps at SS) and the top's registers at 391 to 420 ps, against 443 to 461 ps estimated.
With the registers inside the partitions 224 to 279 ps behind their pins, core_clk's sinks
spread over about 130 ps, and the divider's register at the root made it 495.6 ps.

A new stage, ``6_eco``, reads the routed database with its extraction and puts delay cells
in front of the early tap, and in front of the top's and the control roots, until the top's and
the control registers stand 30 ps ahead of the partitions' mean register arrival. Then it
repairs setup and hold and routes the changed nets. The first round brought every group level,
which left seven table request ends up to 14 ps short, so the lead of 30 ps was kept.

The sign-off's slack check then read two table request ends into the right column 9.3 ps
short, where the flow read +13.4 ps: the same 450 um chain of 14 buffers took 466 ps in the
sign-off's extraction and 443 ps in the flow's. A column whose request ends keep under 25 ps in
the flow, while its responses keep 20 ps more, now takes one more delay cell at its tap. The
right column took one, and the check passed (setup +10.3 ps, hold +9.5 ps).

The clock tree check had counted the divider's register as a core_clk sink. Its only data path
is to itself, and its clock arrival is part of control_clk's insertion, which has its own limit
(765 ps), so the check now counts it as a node of control_clk's tree.

Shift hold and gate-level runs
------------------------------

The functional SDC gives ``scan_en`` no budget, and the layout frees it from its case value, so
its paths got no hold repair and one scan enable pin missed shift hold by 17.3 ps. The layout
stages now give it the shift mode's minimum input delay.

The gate-level runs from the random power-up states seed1 and seed3 stopped at time 0 on the
partition's ``lane_turn_now`` assertion, before the reset had reached the partition. Its loop
and lane assertions now wait until the partition's reset has been high for eight cycles (RTL
change at commit bc314b5, the only one since the freeze). The two registers that do this drive
only the assertions, so synthesis removes them.

Results
-------

Both levels were rebuilt from the changes above and run whole. Excerpts of both runs are in
``signoff_match_partition.txt`` and ``signoff_match_engine.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``final_signoff``)
     - after
   * - partition VDD drop
     - 0.510%
     - 0.411%
   * - top VDD / VSS drop
     - 17.3% / 14.0%
     - 1.389% / 1.409%
   * - drop in all (VDD)
     - not met
     - 1.80%
   * - core_clk skew across the block, SS
     - 495.6 ps
     - 107.3 ps
   * - top setup at SS / hold at FF
     - +7.9 ps / -17.3 ps (shift)
     - +10.3 ps / +9.5 ps
   * - partition setup / hold
     - +1.6 ps / +2.8 ps
     - +1.8 ps / +5.6 ps
   * - gate-level runs
     - two random starts stopped
     - all pass

The partition's run ended in SIGNOFF PASS. The top's first whole run (with ``--record``) passed
every check, the DRC deck included (no marker outside the 14 rules that stock blocks break), and
failed only on its pending DRC row, which no longer held anything. The second, with that row
gone (commit 4db8a6c), ended in SIGNOFF PASS, its figures within 2% of the first's. Flat timing across the hierarchy still
fails on the top's own ports, by -36.8 ps of setup and -33.2 ps of hold, which the top's own
run passes; every chain hop and table path meets it.
