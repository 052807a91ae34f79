Throughput and state-to-macro mapping
=====================================

Each partition holds its 2,048 state words in 16 ``fakeram7_128x64`` macros, and every macro is
arbitrated on its own. The mapping of a state ID to its macro and address, and the measured
throughput and conflict rate, are given in *State-to-macro mapping and conflict rate*. This note
covers how the compiler places the states and what the cycle model estimates.

Each macro has its own arbiter in the crossbar. Requests from several walkers for the same ID in one
cycle are merged into one access. Among different IDs of one macro, a rotating priority over the
walkers picks one, and the pointer moves past the winner. A losing request is retried in the
lane's next turn without consuming its byte. A table access takes a cycle of its own macro that no
walker requests, or takes that macro after 16 cycles of waiting. The first model ran one arbiter
per bank of two macros (eight banks), lost 10% of requests and gave 0.800 bytes per walker per
cycle, which led to this mapping (*Match engine design review*, finding R15).

Placement
---------

The compiler chooses every ID except those of the first-byte states:

- The automaton is walked over a sample of generated traffic (a different seed from the workload
  case) to count how often every child is taken and which bytes miss every child of a state.
- The children of each state are ordered by how often they are taken, most frequent in the first
  word. A label that shares its filter class (``fb[4:0]``) with a frequent missing byte moves to
  the front when that saves turns, so that a filter entry on the next word can skip the rest of
  the chain.
- The first-byte states are fixed, and their fetch counts are charged to their macros first. The
  remaining words are then placed in order of falling fetch count, each in the macro with the
  lowest load so far that still has a free ID.
- The eight continuation-filter entries go to the words where the profile shows the most turns
  saved, at most one per state. An entry may name a continuation word, and its mask then holds
  the classes of the labels in that word and the words after it. An entry may also jump past
  states further along the failure chain when its mask holds every label that the walk would try
  before the target. Neither changes a match.

On the workload keyword set the CR LF state has 20 children in 10 words. Its first word holds
``i`` and ``r``. The ``i`` moves there from the seventh word because the tab that starts every
continuation line of a folded header has the same class (9). The filter entry on the second word
then sends a tab to the root after one continuation step instead of nine. The remaining words
follow the frequency order (``d a``, ``t c``, ``m f``, ``s x``, ...).

The profiled fetches are spread evenly, at 6.0% to 6.6% per macro, except in macro 13 (the CR
first-byte state, ID 269) and macro 1 (the CR LF state), at 7.3% each. Each of these holds one word
that alone is hotter than the mean. That walk runs before the filter entries are chosen, so it
counts the continuation words that the filter later skips, and the fetches of the workload spread
far less evenly (*State-to-macro mapping and conflict rate*).

Workload
--------

The workload case is generated mail traffic: 200 flows of 27 segments each, 5,400 segments and
249,836 bytes, with 2,389 segments of 64 bytes, 2,463 of 32 bytes and 548 of other lengths. Segments
are sent round-robin over the flows. The text holds header blocks with folded Received,
DKIM-Signature, ARC and Authentication-Results fields, English-like bodies, base64 attachments and
multipart bodies nested up to four deep with dash-led boundaries.

The keyword set is 185 header names, each compiled as a header name at the start of a line (CR LF,
the folded name and the colon, for example ``\r\nreceived:``), with the delimiter (CR LF and two
dashes) and ``boundary=``. Body text is still scanned, because the delimiter and ``boundary=`` can
occur anywhere. The automaton uses all 2,048 state IDs (the root and 2,047 words). The directed
case keeps keywords that match anywhere (Reply-To and To, the four children of ``Re``, mixed
case, ``; boundary=``), because those cases test the compiler and the walker rather than the
keyword convention.

Estimated throughput
--------------------

The cycle model runs the workload through six partitions, each with four walkers of four lanes and
16 macro arbiters. It applies the turn rules of the reference walker, models the dispatcher with
its two-free-slot rule, beat and credit hops of 4 to 8 cycles each way, and the item chains.
Figures are taken over the cycles in which the dispatcher input is backlogged, and losses are given
in percent of walker turns. They were made with::

    python3 model/throughput.py

All figures in this section are estimates from the model, not measurements of the RTL.

================================  =====  =====  =====  =====  ========  =======  ========  =======  =====
variant                           B/w/c  B/c    fetch  lost   conflict  failure  continue  segment  empty
================================  =====  =====  =====  =====  ========  =======  ========  =======  =====
line start, 16 macros (used)      0.918  22.04  0.143  1.0%   0.1%      0.0%     2.1%      0.5%     5.4%
line start, no filter             0.862  20.68  0.197  0.8%   0.2%      0.0%     8.3%      0.5%     4.9%
line start, 8 banks of two        0.916  21.99  0.144  2.0%   0.3%      0.0%     2.1%      0.5%     5.5%
anywhere, 16 macros               0.837  20.09  0.670  3.8%   2.6%      4.5%     2.8%      2.4%     3.9%
anywhere, 8 banks of two          0.800  19.20  0.685  10.0%  7.0%      4.3%     2.7%      2.3%     3.6%
================================  =====  =====  =====  =====  ========  =======  ========  =======  =====

B/w/c is bytes per walker per cycle and B/c bytes per cycle. Fetch is requests per walker turn,
and lost is the share of requests that lost arbitration. The last five columns are losses in
percent of walker turns: conflict (retried requests), failure steps, continuation steps, segment
turns (saved-state load and final fetch) and empty buffer (the context waits for its next beat
over the credit round trip). Item queues never stalled. "Line start" is the workload keyword set
above, and "anywhere" is the earlier set of 185 header names with their colon, matched anywhere in
the text.

With header names at the line start, the model estimates 0.918 bytes per walker per cycle (22.0
bytes per cycle), and two other traffic seeds give 0.919 and 0.916. The estimated conflict rate is
1.0% of requests lost to another walker's access of the same macro. Most keyword states are then
entered only after CR LF, so the walkers fetch on one turn in seven and conflicts hardly matter.
The largest loss left is the wait for the next beat.

With the earlier keyword set, per-macro arbitration lowers the conflict rate from 10.0% to 3.8% of
requests and raises the estimate from 0.800 to 0.837 bytes per walker per cycle.

Against the requirement
-----------------------

The requirement is 0.83 bytes per walker per cycle and 20 bytes per cycle. With the 3% margin of
the plan that means 0.855 and 20.6.

- Header names at the line start (the workload): the lowest seed gives 0.916 and 22.0, which meets
  both figures with the margin (10% over 0.83).
- Header names anywhere: 0.837 and 20.1 meet the requirement but not the margin.

Measured figure
---------------

The sustained workload run of the testbench measures the throughput between the cycles in which
10% and 90% of the case's bytes had been accepted, with a beat on offer in every cycle of that
window, and a monitor on the crossbars counts the requests made, merged and lost.
Both figures, with the run and commit that gave them, are in *State-to-macro mapping and conflict
rate*. They meet the requirement with 11.8% over 20 bytes per cycle, so no third beat slot or beat
pool is needed.
