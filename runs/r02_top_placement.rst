.. ----------------------------------------------------------------------
.. r02_top_placement.rst
.. Top floorplan and global placement runs
.. ----------------------------------------------------------------------

=======================================
R02. Top floorplan and global placement
=======================================

The top was placed around partition views from the partition's floorplan and
then its placement, in five runs that each changed one thing (run T1 of the
table). The outline is exactly 1.4 to 1, 381.78 by 272.70 um, with the
partition at 165.672 by 51.300 um from its LEF, horizontal channels of
11.880 um and a vertical channel of 11.988 um. The following table gives the
runs in order.

=====================  ===============  ==========  ==============================================
Run                    Edges over       WNS (ps)    Cause and next change
=====================  ===============  ==========  ==============================================
fences only            18,689           -383        unnamed logic kept out of the strips piled up
                                                    in the channel mouths: lanes' own logic added
                                                    to the strip groups by connectivity
logic in groups        11,364           -480        buffer trees of nets shared by all lanes
                                                    (scan enable, deal selects) landed in the
                                                    channels: fences lifted after global
                                                    placement, no buffering during it
fences lifted          320              -580        the 1,024-load deal selects were buffered as
                                                    chains 12 deep: one setup repair added
                                                    before legalization
setup repair           334              0           all overflow at the mouth of channel 0-1, from
                                                    counters spread over the south margin: they
                                                    were confined to an 80 um region
final settings         0                0           kept
=====================  ===============  ==========  ==============================================

The same settings with the placed partition views gave WNS 0 over 15,066
endpoints at SS, hold -9.4 ps before the clock tree, and one gcell edge over
capacity (105%, in the west strip). The west strip came out 30.4 um wide, not
the planned 15 um, because the partition's own aspect and the fixed 1.4 to 1
outline leave that width over. At 15 um the strip would be about 62% full at
placement, so the wider strip is kept.

Not checked in these runs: the top's scan chains, which were not yet
stitched, so the flow's check found 5,944 unconstrained endpoints; the clock
tree; routing; IR drop.
