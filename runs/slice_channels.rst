.. ===========================================================================
.. slice_channels.rst : line-buffer channels of the slice at global route
.. ===========================================================================

##############################################
Run record: line-buffer channels of the slice
##############################################

1 Runs
======

The slice netlist at 128 candidates (96,522 cells, 22,926 flip-flops,
14,922.5 um2 of cells) was floorplanned and placed at 8 threads, and the
placed design was routed globally on M2 to M5 to judge the escape from the
line-buffer pairs (design review finding R5). Every run used the same
outline of 247.104 x 135.000 um at 62.78% starting utilization, with
channels of 14.256 um and bands of 25.92 and 25.08 um. The runs differ only
in what the channel regions hold. They were made from working copies of
the flow, and the last one is the flow of commit 23575ee.

2 Failure
=========

The first floorplan put every cell of u_lbuf into an inclusive region over
the two channels. Global route then ended with 2,175 gcell edges over
capacity, all of them between x = 0 and 100 um, that is in the channels, at
their mouths and in the bands:

::

    [INFO GRT-9011] Tightest area (79.2, 106.9) (81.8, 109.6) um: 214% of what
    detailed routing can fill; 18.6% of the die is above 100%.

    M2   usage 39.71%   overflow 1172
    M4   usage 55.24%   overflow 1675

The channels held the 240-bit block store and the read queue entries of
u_lbuf as well as the word logic of the pins. The store is written from
the reconstruction, east of the line buffers, so its 240 nets and their
fan-out had to enter the channels through the bands and leave them again
towards the macro pins of the other pair.

3 Fix
=====

Each channel now holds only the cells that drive or read a pin of its own
pair, 396 cells each, found from the macros' nets. The rest of u_lbuf
places freely. Without any region the overflow fell to 197, spread over the
channel mouths and the bands, so the channels do need their own cells. A
soft blockage over the ends of both bands, tried to give the band exits
room, pushed bp_search cells into the band and raised the overflow to 630,
so it was dropped.

Table 1 gives the figures at global route after placement.

=========================================  ==========  =========  ==========
Channel regions                            Overflow    WNS (ps)   TNS (ps)
=========================================  ==========  =========  ==========
All of u_lbuf                              2,175       -270.1     -27,250
None                                       197         -309.2     -85,400
Cells on the pair's pins                   100         -307.3     -84,743
Cells on the pins, soft band-exit blocks   630         -155.2     -41,371
Cells on the pins, with setup repair       0           -16.5      -85
=========================================  ==========  =========  ==========

The last 100 edges of the third run lay at the north-east corner of
u_ram3, on nets of bp_search's candidate windows. Setup repair in the
placement stage resized and moved those cells, and the overflow went to 0.

4 Not checked
=============

The channels are judged at global route only. Detailed routing of the
slice has not been run, and the router's own estimate still puts 17.9% of
the die above what detailed routing can fill, around the same corner.
The candidate count has since been set to 72, and the smaller netlist is
placed in a later run.
