State-to-macro mapping and conflict rate
========================================

Each partition holds the 2,048 state words of the automaton in 16 ``fakeram7_128x64`` macros, and
the crossbar arbitrates every macro on its own. Two walkers that fetch different words of one
macro in one cycle cost the loser a turn, so we place the states to spread the fetches over the
macros. The eight logical banks of the requirements remain as placement pairs (bank ``b`` holds
macros ``b`` and ``b + 8``) and play no part in arbitration.

Mapping
-------

========  ==========  ===================================================
field     ID bits     meaning
========  ==========  ===================================================
macro     ID[3:0]     one of 16 macros (bank pair ID[2:0], half ID[3])
address   ID[10:4]    word within the macro, 0 to 127
========  ==========  ===================================================

- The state ID is also the word's table address, so software loads the image with no remapping.
- The root is ID 0 (macro 0, address 0). It is never fetched, because at the root the first-byte
  map decides whether a byte starts a keyword.
- The first-byte state of a folded byte ``b`` is 256 + ``b``, in macro ``b[3:0]`` at address
  16 + ``b[7:4]``, so consecutive bytes fall in different macros. IDs from 256 to 511 that no
  first byte uses hold deeper states.
- The compiler places every other word. It walks a sample of traffic, charges the fetch counts of
  the first-byte states to their macros, and then takes the remaining words in order of falling
  fetch count, each into the macro with the lowest load so far that still has a free ID. The child
  order and the filter entries are described in *Throughput and state-to-macro mapping*, section
  Placement.

Measured conflict rate
----------------------

The sustained workload (200 flows, 249,836 bytes, 2,048 state IDs in use) was measured at commit
62b5667, and ``make bench-requests`` gave the same counts again at release 1.0 (commit 8045ac2). The throughput comes from the sign-off bench run (``signoff run signoff/match_engine.toml
--only design,bench``), and the request counts from ``make bench-requests``, which repeats that run in
the simulator with a monitor on the request and return ports of every crossbar. Both take the
window from the beat that completed 10% of the case's bytes to the one that completed 90%, 8,938
cycles and 199,883 bytes. A lost request is one that did not get its macro and was retried in the
context's next turn, and a merged request is one served by another walker's access to the same
word.

============================  ==============  =============
figure                        model estimate  measured
============================  ==============  =============
bytes per walker per cycle    0.918           0.9318
bytes per cycle               22.0            22.363
requests per 100 bytes        15.6            14.09
lost, percent of requests     1.0%            0.84%
lost per 100 bytes            about 0.16      0.119
merged, percent of requests   not modeled     1.18%
============================  ==============  =============

The estimates are those of the cycle model in *Throughput and state-to-macro mapping*, and its
requests per 100 bytes follow from 0.143 requests per turn at 0.918 bytes per turn. Over the whole
run the monitor counted 384 lost requests, the same as the partitions' lost-request counters.

=========  ========  ======  ====  ======
partition  requests  merged  lost  lost %
=========  ========  ======  ====  ======
0          4,625     51      38    0.82
1          4,475     35      34    0.76
2          4,649     48      27    0.58
3          4,858     65      44    0.91
4          4,905     53      55    1.12
5          4,643     79      39    0.84
all        28,155    331     237   0.84
=========  ========  ======  ====  ======

The requests do not spread evenly over the macros. Macros 0 to 3 and 12 to 15 took 8.6% to 12.0%
of the window's requests each (macros 1 and 13, which hold the CR LF and CR states, 12.0%), and
macros 4 to 11 only 1.8% to 2.9%. The reference walker gives the same spread on this case and on
the compiler's own profile. The compiler balances the macros at 6.0% to 7.3% by a walk of the
profile made before it chooses the filter entries, and 41% of that walk's fetches fall on
continuation words (placed in macros 3 to 11) that the filter then skips. A placement weighed with
the filter in place was not tried. The conflict rate stays low because a walker fetches for only
about one byte in seven.
