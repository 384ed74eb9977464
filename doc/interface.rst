.. ===========================================================================
.. interface.rst : ports, registers and contention rules
.. ===========================================================================

###############################
Pembina-DSC interface
###############################

1 Top ports
===========

pdsc_top has one clock, clk, and every port but rst_n is timed against its
rising edge. Table 1 lists the ports. All of them lie on the south edge, in
the order that the integration notes record.

Table 1 lists the ports of pdsc_top.

==============  =====  =======  =============================================
Port            Dir    Width    Function
==============  =====  =======  =============================================
clk             in     1        Clock, 1.47 GHz in function, 100 MHz in shift
rst_n           in     1        Asynchronous reset, active low
pix_data        in     120      Four pixels, lane k in bits 30k+29 to 30k
pix_sof         in     1        Frame start marker
pix_eol         in     1        Line end marker
pix_valid       in     1        Beat offered
pix_ready       out    1        Beat taken on an edge where both are high
out_data        out    128      One word of the compressed stream
out_valid       out    1        Word offered
out_ready       in     1        Word taken on an edge where both are high
scan_en         in     1        Scan shift enable, low in function
scan_in         in     36       Scan chain inputs, 8 per slice and 4 of the top
scan_out        out    36       Scan chain outputs
==============  =====  =======  =============================================

Chains 8k to 8k+7 belong to u_slice k and chains 32 to 35 to the top's own
registers, so no shift path runs from one partition into another.

The scan ports carry data only while scan_en is high. With scan_en low,
every scan_out port reads 0 and scan_in is ignored, because each chain
enters and leaves its level through an AND with scan_en.

1.1 Pixel input
---------------

The pixel input is a valid/ready interface. pix_ready is driven by a
register, so it does not depend on pix_valid in the same cycle. The markers
and the beat kinds are given in the specification, section 2.1. A beat with
pix_valid low carries nothing, and its markers and data are ignored.

1.2 Compressed output
---------------------

The compressed output is a valid/ready interface. out_valid and out_data are
driven by registers. Once out_valid is high it stays high, with out_data
unchanged, until the word is taken. out_ready may be low for any number of
cycles. The word order is given in the specification, section 5.2.

2 Configuration registers
=========================

The registers are written by configuration beats on the pixel input and
cannot be read back. Their addresses, reset values and ranges are given in
the specification, table 3. Each register has a shadow copy, written when
the beat is taken, and an active copy for each frame, loaded from the
shadow when the frame's first beat is taken.

3 Slice ports
=============

pdsc_slice is the partition. Every input is registered at its pin and every
output is driven by a register. Table 2 lists its ports. All signal pins lie
on the edge that faces the spine, with clk at its middle.

Table 2 lists the ports of pdsc_slice.

===============  =====  =======  ================================================
Port             Dir    Width    Function
===============  =====  =======  ================================================
clk              in     1        Clock from the H-tree tap
rst_n            in     1        Synchronous reset from the top, active low
px_data          in     30       One pixel of lane k
px_sof           in     1        Frame start marker
px_eol           in     1        Line end marker
px_valid         in     1        Pixel present, always taken
px_ready         out    1        Request to stop dealing pixels
cw_data          out    128      Coded word for the rate buffer
cw_valid         out    1        Coded word present, always taken
rb_level         in     9        Rate-buffer occupancy, 0 to 256 words
cfg_in_data      in     16       Configuration chain word from the previous node
cfg_in_valid     in     1        Chain word present
cfg_out_data     out    16       Configuration chain word to the next node
cfg_out_valid    out    1        Chain word present
scan_en          in     1        Scan shift enable
scan_in          in     8        Scan chain inputs
scan_out         out    8        Scan chain outputs
===============  =====  =======  ================================================

px_valid and cw_valid carry no handshake. A slice takes every pixel that it
receives, and the top takes every word. px_ready asks the top to stop, and
its credit covers the pixels still in flight. rb_level on the port in cycle t
counts every word for which cw_valid was high on the port in cycle t-3 or
earlier, and no later one.

4 Contention rules
==================

Table 3 gives the outcome wherever two requests can meet on one address or
resource.

Table 3 lists the contention rules.

=====================================  ===========================================================
Resource                               Outcome
=====================================  ===========================================================
Line buffer, one macro pair            A fixed slot in each group of four cycles for the read of
                                       line y-1, the read of line y-2 and the write of line y, so
                                       no two accesses meet on one macro. Line y overwrites line
                                       y-2 only behind its read pointer.
History, read and write of one set     The read returns the old word, and the lookup takes the
in one cycle                           new value from the update queue by block number, so block
                                       n sees exactly the updates of blocks 0 to n-3.
Rate buffer, read and write in one     The write is served first. The read waits for the next
cycle                                  cycle without a write.
Output FIFO                            Even cycles after reset write, odd cycles read. Both halves
                                       are accessed together.
Configuration beat mid-frame           Written to the shadow at once, active from the next frame
                                       start. Two beats to one address: the later one wins.
Configuration beats back to back       The configuration source takes one every second cycle.
                                       The pins take them on consecutive edges while the input
                                       buffer has room, so pix_ready can fall during a run of them.
Frame start with chain words in        The first beat of the frame is held until every chain word
flight                                 has returned from u_slice3.
Beat in the first cycle of a reset     pix_ready is low from the fifth rising edge after rst_n
                                       falls, so a beat offered then is not taken.
Beat in the first cycle after reset    pix_ready is high and the beat is taken.
Word in the first cycle of a reset     out_valid is low, so no word is offered.
=====================================  ===========================================================

5 Reset
=======

Table 4 gives the reset timing at the pins, counted in rising edges of clk
after the change of rst_n.

Table 4 lists the reset timing.

==========================================  ==========
Event                                       Edge
==========================================  ==========
Internal reset asserted after rst_n falls   5th
Internal reset released after rst_n rises   5th
Shortest low time of rst_n                  8 cycles
==========================================  ==========

Words and beats in flight when a reset starts are lost, and the frame in
progress is abandoned. After the reset the design holds the reset values of
the configuration registers and waits for a configuration beat or the
first beat of a frame.
