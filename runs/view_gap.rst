=====================================
Partition views against flat timing
=====================================

The top's sign-off times each partition by its Liberty view. Design review finding R22 found
that, on the layout of release 1.0, those views read 16.9 ps more hold than flat timing on the table
responses of ``u_partition_4``, and the gap stayed unexplained through release 1.1. This record
measures the gap on the release 1.2 layouts at every partition pin and says where it comes from.

What was run
------------

``make view-gap VIEW_GAP_PATHS="u_partition_0/table_response_data[1]
u_partition_0/credit_in_column[0] u_partition_4/item_out_data[22]"`` in the clone that ran
``make release`` on f80772c (release 1.2), on that run's sign-off netlists and parasitics and the
partition's final views, with the scripts of commit d036799; about a minute on 4 threads.
``scripts/view_gap.tcl`` times the function mode at SS, TT and FF, one session for each corner
and reading: once on the top's netlist and parasitics with the partitions' views, as the top's
sign-off reads them, and once flat on both netlists with every copy's parasitics, as the flat
timing check does. In each session it takes the worst setup and the worst hold slack through each
of the 6,516 partition pins (all but ``clk``); 5,434 have paths in both readings, and the other
1,082, which the top ties or leaves open, have none in either. ``scripts/view_gap.py`` compares
the readings pin by pin; ``runs/view_gap.txt`` holds its whole report. A gap is the view's slack
minus flat timing's, so a positive gap is slack that only the views show; the report also
gives the table responses of ``u_partition_4`` on their own (``VIEW_GAP_FOCUS``). The comparison sets no
bound: it fails only where it cannot read a file or line, or where a pin has a path in one
reading and not the other (``make checks-bad-view-gap`` shows it failing on such an input).

Figures
-------

.. list-table:: Gap between the views and flat timing over all partition pins (ps)
   :header-rows: 1

   * - corner
     - hold gap, lowest
     - hold gap, highest
     - setup gap, lowest
     - setup gap, highest
     - table responses of ``u_partition_4``, hold gap
   * - SS
     - -8.79
     - +9.59
     - -11.25
     - +9.90
     - +4.11 to +8.93
   * - TT
     - -8.23
     - +6.47
     - -8.18
     - +8.75
     - +2.37 to +5.86
   * - FF
     - -7.90
     - +5.14
     - -6.58
     - +8.62
     - +0.70 to +4.05

The gap of R22 on the table responses fell from 16.9 ps to at most 9.59 ps (SS, over all six
partitions' table response data) and 8.93 ps on ``u_partition_4``. It is still there. At SS and
TT every table response pin reads later on the views than flat (hold gap +0.30 to +9.59 ps,
setup gap -10.95 to -1.26 ps), and at FF they lie between -1.01 and +4.06 ps of hold gap. The
credit, column and valid hops between partitions read earlier on the views (at SS, hold gaps down
to -8.79 ps and setup gaps up to +9.35 ps).

Where the gap comes from
------------------------

The hold path through ``u_partition_0/table_response_data[1]`` at SS, the pin with the largest
gap, read on the views and then flat (cap, slew, delay and time; excerpts of
``build/view_gap/view_SS_paths.txt`` and ``flat_SS_paths.txt``, with the scripts of d036799):

::

    view          13.21    0.00  211.57 ^ u_partition_0/clk (match_partition)
    view   18.50  87.11  368.89  580.47 v u_partition_0/table_response_data[1] (match_partition)
    view          93.38   11.82  592.29 v load_slew29286/A (BUFx5_ASAP7_75t_L)
    view   25.90  62.96   56.36  648.65 v load_slew29286/Y (BUFx5_ASAP7_75t_L)
    view   0.60   10.97   36.48  706.18 v _22148_/Y (AO32x1_ASAP7_75t_L)
    view                         507.20   data required time; slack 199.02

    flat          39.35    0.00  414.55 ^ u_partition_0/u_table_port.response_data[1]$_DFF_P_/CLK
    flat    1.74  35.08   66.07  480.62 ^ u_partition_0/u_table_port.response_data[1]$_DFF_P_/QN
    flat    6.53  62.89   35.03  515.77 v u_partition_0/_046372_/Y (INVx1_ASAP7_75t_L)
    flat          63.48    3.28  519.05 v u_partition_0/output1033/A (BUFx2_ASAP7_75t_SL)
    flat   18.39  82.65   48.58  567.62 v u_partition_0/output1033/Y (BUFx2_ASAP7_75t_SL)
    flat          93.79   15.01  582.63 v load_slew29286/A (BUFx5_ASAP7_75t_L)
    flat   25.90  62.98   56.43  639.06 v load_slew29286/Y (BUFx5_ASAP7_75t_L)
    flat    0.60  10.97   36.48  696.59 v _22148_/Y (AO32x1_ASAP7_75t_L)
    flat                         507.20   data required time; slack 189.43

The partition's clock pin stands at 211.57 ps in both readings, the capture clock and the hold
requirement (507.20 ps) are equal, and from the output of the first top cell, ``load_slew29286``,
to the register the two readings agree to 0.01 ps. The whole gap of 9.59 ps lies between the
partition's clock pin and that cell's input: the view's output arc gives 368.89 ps to the pin and
the top's wire 11.82 ps after it (380.71 ps), where flat timing gives 356.05 ps to the output of
the partition's output cell and 15.01 ps of wire, the partition's stretch and the top's as one
net, from there to the top cell (371.06 ps). The slew at the top cell agrees (93.38 against
93.79 ps), and so does that cell's delay (56.36 against 56.43 ps).

A view is a table of arcs from its clock pin to its output pins, each written for a lumped load at
the pin; the partition's output cell and its wire to the pin are folded into that arc. In the top,
the net behind the pin runs on to the response registers, and the delay calculator reads the arc
at the load that it makes of that resistive net, while flat timing drives the partition's stretch
and the top's from the partition's output cell as one network. The two readings of a net that is
resistive on both sides of the pin part by up to about 10 ps, and the sign follows the pin group
more than the corner: later at the table responses, where the top's side is long, and earlier
on the hops between abutting partitions, where the receiving view's input arc stands in for the
receiver's input wire. The hand-off check of the partition, which reads each arc at 20 ps of slew
and 4 fF and compares it with the layout on the same pin, agrees within 0.72 ps (release 1.2), so
the arcs hold at their table points; what parts is the network around the pin, which no view
carries.

What this leaves
----------------

* The top's sign-off is timed on the views, so its slack at a partition pin may stand up to
  9.59 ps (hold, SS) or 9.90 ps (setup, SS) above flat timing. Flat timing is the judge there: the
  flat timing check times every partition pin group at every corner and mode and passes on the
  release 1.2 layouts (worst over all paths +7.7 ps of setup at SS and +3.7 ps of hold at FF,
  ``runs/flat_timing.txt``).
* The gap is explained, not removed. Moving the partition's output cells to their pins, as the
  top does for its own outputs, would shorten the partition's stretch of each such net; the
  partition's layout is unchanged in release 1.2, and that is not tried here.
* The report compares only the worst path through each pin; paths that are not the worst through
  any pin are not compared.
