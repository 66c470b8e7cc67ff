Run 05: detailed routing of run 04c
===================================

Run 05 routes the globally routed database of run 04c (flow of commit ff40982
without its bound of 30 detailed-routing rounds, which this run called for;
``make route final gds`` on 14 threads). Detailed routing did not end within the
time that this pass had, so neither the GDS nor the whole sign-off run exists yet.

Markers after each round of the router (DRT-0199)::

   round      0      1     2    3    4    5    6    7    8   ...  24 ... 43
   markers  27093  8974  8880  742  247  188  145  145  110  ...   4 ...  4

The first rounds took 8 to 10 minutes each with 14 threads busy. From about 100
markers on, one or two workers held each round for 7 to 18 minutes. From round 24
the router was down to 4 markers, all on Metal2 (spacing and shorts), and its
"stubborn tiles" rounds did not remove them up to round 43, three hours after the
start, at one to five minutes a round. The run was then stopped without a
database, since the router writes one only when it ends (at most 64 rounds), and
the remaining 21 rounds would not have ended within this pass.

The router's report of round 35 (``5_route_drc.rpt-35.rpt``) puts the four markers
at two places east of map banks 0 and 1, each between a signal net and a clock net
of one of the cancellation's gated branches, which carry the tree's non-default
rule::

   Metal Spacing  net12073 / clknet_1_1_2_u_cancel.g_row[6].g_word[2].u_gate.gated_clk
                  (2037.195, 988.190) - (2037.260, 988.480) on Metal2, twice
   Short          net10228 / clknet_1_1_1_u_cancel.g_row[3].g_word[0].u_gate.gated_clk
                  (1980.860, 1113.425) - (1980.995, 1113.500) on Metal2, twice

Diagnosis. Run 04c gave global routing more of Metal2 (derate 0.5 instead of the
placer's 0.65) to clear its overflow at the map banks' pin edges next to the
cancellation. Metal2 then carries 1.10 of the 4.55 m of wire and 228,000 of the
497,000 vias sit on Metal1 to Metal2, and the last markers stay in the crowded
tiles where the detailed router has no free Metal2 track left. The overflow of run
04a and the stubborn markers of run 05 have one cause: the cells east of the map
banks at the band's end (cancellation, scan and map capture) are packed at the
placer's uniform density while their wires converge on the banks' corners.

Next pass. Keep Metal2 at the placer's derate for global routing and clear the
band's east end in placement instead (a partial placement blockage or a lower
density over the map banks' east corners), so that global routing has no overflow
with the stock derates; route the clock nets' non-default rule only where it fits, or take it off the leaf nets
of the gated branches in that strip; and bound the router's rounds
(``DETAILED_ROUTE_END_ITERATION``) so that a stalled run still writes a database
whose markers can be read.
