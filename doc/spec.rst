.. ===========================================================================
.. spec.rst : Pembina-DSC functional and physical specification
.. ===========================================================================

##############################
Pembina-DSC specification
##############################

1 Design
========

Pembina-DSC is the compression stage of one display head. It accepts four
30-bit RGB pixels per cycle from the display pipe, codes them as four
independent slices and sends one stream of 128-bit words to the link layer.
It runs on one clock, clk, at 1.47 GHz (680 ps) at the ASAP7 SS corner
(0.63 V, 100 C).

The design has two levels. The top, pdsc_top, holds the slice splitter, the
configuration source, four rate buffers, the output multiplexer, the output
FIFO and the clock H-tree. The partition, pdsc_slice, is one slice encoder.
It is hardened once and placed four times as u_slice0 to u_slice3.

Each input beat carries four consecutive pixels of one picture line, and
lane k goes to u_slice k. Slice k therefore codes every fourth column of the
picture, starting at column k. In this document a slice line is the part of
one picture line that one slice codes, and its width W counts its pixels.

The block-prediction candidate count is the parameter BP_CANDIDATES. It
sets the area of the search and the width of one field of the bitstream,
and nothing else. Table 1 gives its value.

Table 1 lists the build parameters.

======================  =========  ==========================================
Parameter               Value      Meaning
======================  =========  ==========================================
BP_CANDIDATES           68         Candidate blocks searched, a multiple of 4
BP_INDEX_BITS           7          ceil(log2(BP_CANDIDATES))
ICH_LAG                 3          Blocks between an update and its first use
CREDIT_WORDS            32         Free rate-buffer words that px_ready needs
======================  =========  ==========================================

2 Pixel input and configuration
===============================

2.1 Beats
---------

A beat is transferred on a rising edge of clk where pix_valid and pix_ready
are both high. Table 2 gives the lanes of pix_data. Lane 0 holds the
leftmost pixel of the four.

Table 2 gives the layout of one pixel beat.

=================  =================  ======================
Bits of pix_data   Lane (slice)       Pixel columns
=================  =================  ======================
29:0               0                  4i
59:30              1                  4i + 1
89:60              2                  4i + 2
119:90             3                  4i + 3
=================  =================  ======================

A pixel holds red in bits 29:20, green in bits 19:10 and blue in bits 9:0,
each an unsigned 10-bit value.

Three kinds of beat exist, told apart by the markers.

============================  ==================================================
pix_sof, pix_eol              Beat
============================  ==================================================
1, 0                          First pixel beat of a frame (line 0, beat 0)
0, 1                          Last pixel beat of a line
0, 0                          Any other pixel beat
1, 1                          Configuration beat, which carries no pixels
============================  ==================================================

A frame is H lines of W pixel beats each, where W and H are the values of
the configuration that the frame uses (section 2.3). The first beat of the
frame carries pix_sof and the last beat of every line carries pix_eol. A
pixel beat in which pix_sof and pix_eol are both low carries neither marker.
Input that breaks this rule (a short or long line, a missing line, a frame
start inside a frame) gives an unspecified stream until the next reset.

Pixel beats may arrive with gaps of any length. The coded stream depends on
the pixel values and the configuration alone, never on gaps, on pix_ready
or on out_ready.

2.2 Configuration beats
-----------------------

A configuration beat writes one 16-bit configuration register. Its address
is pix_data[23:16] and its data is pix_data[15:0]. The other bits of
pix_data are ignored. A write to an address that table 3 does not list is
ignored.

Configuration beats may arrive at any point, mid-frame, between frames and
back to back. Each writes a shadow register at once. A frame uses the shadow
registers as they stand when its first beat is accepted, so a write lands
in the first frame whose first beat is accepted after it. Writes to one
address take effect in the order they were accepted, and the last one wins.

Table 3 lists the configuration registers, their reset values and their
legal ranges. A frame whose configuration lies outside a range gives an
unspecified stream.

=========  ==============  ======  ===========  =========================================
Address    Name            Reset   Legal range  Meaning
=========  ==============  ======  ===========  =========================================
0x00       slice_width     480     128 to 1920  W, pixels of one slice line, a multiple of 8
0x01       picture_height  1080    2 to 4095    H, lines of one frame
0x02       block_bits      64      32 to 128    T, target bits of one block
0x03       initial_delay   16      8 to 63      D, blocks coded before words are released
0x10+i     qp_threshold_i  table   any          Fullness threshold i in bits, unsigned, i = 0 to 11
=========  ==============  ======  ===========  =========================================

The reset values of qp_threshold_0 to qp_threshold_11 are 512, 1024, 2048,
3072, 4096, 6144, 8192, 10240, 12288, 14336, 16384 and 18432.

T is the target in bits of one 8-pixel block, so the target rate is T/8 bits
per pixel. The smallest target is 4 bits per pixel (T = 32), which is the
length of the fallback code (section 3.8). The largest is 16 bits per pixel
(T = 128), the output FIFO's rate (section 6.3).

2.3 Configuration chain
-----------------------

The configuration source in the top sends each accepted write along a
16-bit chain from u_slice0 through u_slice1, u_slice2 and u_slice3 and back
to the top. A write takes two consecutive chain words. The first holds the
address in bits 7:0 and zeros above, and the second holds the data. A chain
word is transferred in every cycle in which cfg_in_valid is high, and every
node takes it into its shadow registers and passes it on one cycle later on
cfg_out_data and cfg_out_valid. Each node counts the words it has seen since
reset, so the first word after reset is an address word.

The configuration source sends at most one write every second cycle, so
back-to-back configuration beats can meet pix_ready low. The top holds the first beat of a frame until every chain word sent before it
has returned from u_slice3, so that every slice has the new shadow values
when that frame starts.

3 Slice coding
==============

3.1 Blocks and positions
------------------------

A slice line of W pixels is divided into W/8 blocks of 8 consecutive pixels.
Block j of a slice line holds the slice columns 8j to 8j+7. The blocks of
one frame are numbered n = 0, 1, 2 and so on in coding order, line by line,
so a frame has N = H x W/8 blocks. Each block is coded in exactly one of the
four modes of table 4, and its code is followed by any padding that the
buffer model requires (section 4).

Table 4 lists the modes and their mode codes.

=====  ============  ============================================================
Code   Mode          Content
=====  ============  ============================================================
00     Transform     8-point Walsh-Hadamard transform of each component, quantized
01     Prediction    Residuals against a candidate block of line y-1 or y-2
10     History       An index into the color history for each pixel, lossless
11     Fallback      The mean color of the block, 10 bits a component
=====  ============  ============================================================

In the equations below, p[j] is one component of pixel j of the block
(0 to 1023), for j = 0 to 7, and the three components are treated alike and
in the order red, green, blue. All arithmetic is on integers. A right shift
of a negative value rounds towards minus infinity. clamp(v) limits v to the
range 0 to 1023.

3.2 Field widths
----------------

Coded values are signed and written in two's complement in a group width.
The width of a value v, wid(v), is 0 for v = 0 and otherwise the smallest w
with -2^(w-1) <= v <= 2^(w-1) - 1. The width of a group is the largest wid
of its values, and every value of the group is written in that many bits.
A group whose width is 0 writes no value bits. A width is written as an
unsigned 4-bit field, with a value from 0 to 11.

3.3 Quantizer
-------------

The quantizer QP is an integer from 0 to 12. For a shift s, the quantized
value of v is

    q(v, s) = v                                         for s = 0
    q(v, s) = sign(v) x ((|v| + 2^(s-1)) >> s)          for s > 0

and its dequantized value is q(v, s) x 2^s. Transform coefficients are
quantized with s = QP + 2 and prediction residuals with s = QP.

3.4 Transform mode
------------------

The transform takes d[j] = p[j] - 512 and forms eight coefficients

    c[i] = sum over j of S(i, j) x d[j],   S(i, j) = (-1)^popcount(i AND j)

so c[0] is the sum of the eight values. c[0] lies in -4096 to 4088 and
the other coefficients in -4092 to 4092. Each coefficient is quantized to q[i] = q(c[i], QP + 2), with
dequantized value e[i] = q[i] x 2^(QP+2). The reconstruction is

    r[j] = sum over i of S(i, j) x e[i]
    p'[j] = clamp(512 + ((r[j] + 4) >> 3))

The code of each component is the width a of {q[0]} and the width b of
{q[1], ..., q[7]}, then q[0] in a bits and q[1] to q[7] in b bits each. The
block is the mode code, then red, green and blue.

    bits = 2 + sum over components of (8 + a + 7b)

The distortion is the sum over the 24 coefficients of |c[i] - e[i]|,
shifted right by 2.

3.5 Prediction mode
-------------------

The search compares the block with BP_CANDIDATES candidate blocks of the
reconstructed lines above. Candidate index k, from 0 to BP_CANDIDATES - 1,
stands for

    line y-1, offset o = k - BP_CANDIDATES/4                for k < BP_CANDIDATES/2
    line y-2, offset o = k - BP_CANDIDATES/2 - BP_CANDIDATES/4   otherwise

so the offsets run from -BP_CANDIDATES/4 to BP_CANDIDATES/4 - 1 on each
line. Candidate k predicts pixel j of block j0 (slice column x = 8 j0 + j)
with the reconstructed pixel of its line at column x + o. A candidate is
valid when all eight of its columns lie inside the slice line, that is
8 j0 + o >= 0 and 8 j0 + 7 + o <= W - 1. Candidate k with o = 0 is always
valid.

The reconstructed line y-1 or y-2 of a frame line y is the reconstruction
of that line of the same frame. For y = 0 both lines, and for y = 1 line
y-2, are the reference line, in which every component of every pixel is 512.

The SAD of a valid candidate is the sum over its eight pixels and three
components of |p - pred|. The search chooses the valid candidate with the
least SAD, and of equal SADs the lowest index.

With pred[j] the chosen candidate's pixel, the residual is
v[j] = p[j] - pred[j], quantized to q[j] = q(v[j], QP) with dequantized
value e[j] = q[j] x 2^QP, and the reconstruction is p'[j] = clamp(pred[j] +
e[j]). The code of each component is the width w of its eight q[j], then the
eight values in w bits. The block is the mode code, the candidate index in
BP_INDEX_BITS bits, then red, green and blue.

    bits = 2 + BP_INDEX_BITS + sum over components of (4 + 8w)

The distortion is the sum over the 24 residuals of |v[j] - e[j]|.

3.6 History mode
----------------

The color history holds 128 sets of two ways. An entry holds a 30-bit color
and a valid bit, and each set has one replacement bit that names the way
that the next insertion into the set will write. The set of a color with
components R, G and B is

    h = R XOR rotl10(G, 3) XOR rotl10(B, 6)
    set = h[6:0] XOR {4'b0, h[9:7]}

where rotl10 rotates a 10-bit value left. A pixel hits when its set holds
its exact color in a valid entry, which can be only one way. The history
mode is available only when all eight pixels of the block hit. Its code
is, for each pixel in order, the set in 7 bits and then the way in 1 bit,
and its reconstruction is the pixels themselves.

    bits = 2 + 8 x 8 = 66

The distortion is 0.

3.7 History update and visibility
---------------------------------

Every block n, whatever its mode, gives one history update with the color
u = p'[0], the reconstruction of its pixel 0. The update looks up the set
of u. If a way of that set holds u in a valid entry, the replacement bit is
set to the other way. Otherwise the entry of the way that the replacement
bit names is written with u and made valid, and the replacement bit is
inverted.

Block n looks up its pixels in the history that holds exactly the updates
of blocks 0 to n - ICH_LAG of the same frame, applied in block order. At the
start of every frame every entry is invalid and every replacement bit
names way 0, so blocks 0 to ICH_LAG - 1 of a frame see an empty history
and never use the history mode. The history does not depend on gaps,
stalls or on the previous frame.

3.8 Fallback mode
-----------------

The fallback code is the mode code and then, for each component, the mean
m = (sum of p[j] + 4) >> 3 in 10 bits. Its reconstruction is m for all
eight pixels.

    bits = 2 + 30 = 32

3.9 Mode decision
-----------------

The cost of the transform, prediction and history modes is their bits plus
their distortion. A mode fits when F + bits - T <= FMAX, where F is the
fullness before the block and FMAX the largest fullness (section 4). The
block is coded in the fitting mode of least cost, and of equal costs in the
one with the lowest mode code. The history mode takes part only when it is
available. When no mode fits, the block is coded in the fallback mode,
which always fits because F <= FMAX and T >= 32.

4 Buffer model and rate control
===============================

4.1 Fullness
------------

Each slice keeps a buffer model whose fullness F counts bits. F is 0 before
the first block of every frame. After a block of B bits (the mode code
included),

    F' = F + B - T

When F' is negative, the block is followed by -F' pad bits, all zero, and
F' becomes 0. The largest fullness FMAX is

    FMAX = 128 x (256 - CREDIT_WORDS - 4 - ceil(D x T / 128))

which is 128 x 212 = 27,136 bits at the reset configuration. The mode
decision keeps F <= FMAX after every block. A decoder can repeat the model
from the stream, so neither F nor QP is sent.

4.2 Quantizer selection
-----------------------

The quantizer of block n + 1 is the number of thresholds i, from 0 to 11,
with F' >= qp_threshold_i, where F' is the fullness after block n. The first
block of a frame uses the count for F' = 0. QP therefore lies in 0 to 12.
The path from the quantizer of block n to the quantizer of block n + 1
closes in 8 cycles, so blocks at the full rate of one every 8 cycles each
use the quantizer of the fullness after the block before.

4.3 End of frame
----------------

The frame of each slice has exactly

    S = ceil(N x T / 128) + FMAX / 128

words. After the last block of the frame, and its underflow padding, the
slice writes zero bits until its frame holds S x 128 bits. Every slice of a
frame therefore sends S words, and the end padding brings the model to a
fixed fullness of FMAX, rounded up to a whole word. The next frame starts
in a new word.

4.4 Packing
-----------

The bits of a slice's frame are packed into 128-bit words, the first bit of
the frame in bit 127 of the first word. The fields of a block are written
in the order given in section 3, each field most significant bit first.

4.5 Longest block
-----------------

A quantized coefficient lies in -1024 to 1023 and a residual in -1023 to
1023, so no width exceeds 11. The longest block is a transform block at
QP 0 with every width at 11: 2 + 3 x (8 + 11 + 7 x 11) = 290 bits. A prediction block has at most
2 + BP_INDEX_BITS + 3 x (4 + 8 x 11) bits, 285 at 68 candidates. With up to
127 bits left from earlier blocks, one block completes at most three words
((127 + 290) / 128 < 4). The reference model checks this bound on every
block.

5 Rate buffer, release and output
=================================

5.1 Release
-----------

The buffer model releases words at the target rate. After b blocks of the
current frame have been dealt to the slices, each slice has released

    R(b) = floor(max(b - D, 0) x T / 128)

words of the frame. When the last block of a frame has been dealt, all S
words of that frame are released. The top deals the same beats to all four
slices in the same cycles, so the slices release in step.

5.2 Output order
----------------

The output multiplexer takes one word from each slice in turn, u_slice0
first, and repeats. The output stream is therefore word 0 of slices 0, 1, 2
and 3, then word 1 of each, and so on. Because every slice has S words in a
frame, the 4S words of one frame are followed by word 0 of slice 0 of the
next frame. A word is taken when it has been released and has reached its
rate buffer. The order is fixed by the configuration alone.

5.3 Flow control
----------------

The top returns the occupancy of each rate buffer, 0 to 256 words, on that
slice's rb_level in every cycle. A slice writes a word only into free space,
counting the words that it has written and that rb_level does not show yet.
It holds px_ready low while the free space, less the words that it has
coded and not yet written and less the end padding still to write, is below
CREDIT_WORDS.

A slice takes every beat that it receives with px_valid high, whatever
px_ready shows. px_ready is a request to stop, and CREDIT_WORDS covers the
blocks that the slice's own pipeline and the beats still in flight towards
it can complete. The splitter deals a beat only when all four slices show
px_ready high.

From the last beat of a frame, a slice also holds px_ready low until its
end padding (section 4.3) has been written, so that no block of the next
frame waits behind it. When the link keeps up, for a frame that starts
after the words of the frame before have left the rate buffers, that takes
at most FMAX/128 + 64 cycles after the last beat.

When the link takes every word that is offered, the model keeps each rate
buffer at or below 256 - CREDIT_WORDS words, so px_ready stays high
inside a frame that starts after the words of the frame before have left
the rate buffers. When the link stalls, released words wait in the rate
buffers, the credits stop the slices, pix_ready falls, and the design
resumes when the link drains them. Between frames each rate buffer holds up
to FMAX/128 + ceil(D x T/128) + 2 words of the frame just ended. A frame that
starts earlier can meet px_ready low anywhere inside it until they have.

6 Top units
===========

6.1 Splitter
------------

The splitter takes beats from the pixel input register. A configuration
beat goes to the configuration source. A pixel beat is dealt to all four
slices at once through one register stage in the spine, with px_sof and
px_eol copied from the beat. The splitter holds a beat while any slice shows
px_ready low, and holds the first beat of a frame while chain words are in
flight.

6.2 Rate buffer
---------------

Each rate buffer is a 256-word FIFO in one single-port fakeram_256x128.
A write from the slice and a read for the output multiplexer that meet in
one cycle are served write first, and the read takes the port in the next
cycle in which no write arrives. Inside a frame a slice writes at most three
words a block, so reads get at least five cycles in eight. The end padding
is written one word a cycle, and reads of that buffer wait until it has
been written.

6.3 Output FIFO
---------------

The output FIFO holds 256 words in two single-port fakeram_256x64 macros,
one for bits 63:0 and one for bits 127:64, accessed together. Even cycles
after reset are write slots and odd cycles are read slots, so the FIFO moves
at most half a word a cycle in each direction, 94 Gbit/s at 1.47 GHz. That
rate limits T to 128.

6.4 Pixel and output registers
------------------------------

pix_ready and out_valid are each driven by a register ANDed with the
inverse of the local reset. The pixel input register sits behind a skid
buffer, so pix_ready is a registered output. The output stage at the pins
is a two-entry skid buffer, so out_valid and out_data are registered.

7 Reset
=======

rst_n is asynchronous and active low. The top samples it in pdsc_sync2, two
flip-flops on clk, and sends the result through two further register stages
to its own units and to each slice's rst_n, which the slice registers once
more. Every unit of the design is therefore in reset from the fifth rising
edge of clk after rst_n falls to the fifth rising edge after it rises.

A reset clears every control register: the valid bits and replacement
bits of the color history, the configuration shadow and active registers
(to table 3), the buffer models and all pipeline valid bits. Datapath
registers, such as the data and address registers of a configuration chain
node, have no reset, and a valid bit that the reset clears qualifies each.
The contents of the 26 SRAM
macros are not cleared and are never read before they are written. The
frame in progress is abandoned, and the first beat after reset must be a
configuration beat or the first beat of a frame.

rst_n must stay low for at least 8 cycles of clk. pix_ready and out_valid
are low in every cycle in which the local reset of their unit is asserted,
and pix_ready rises in the first cycle after the reset ends. A beat offered
in that cycle is accepted.

8 Modes and test
================

Table 5 gives the modes.

=========  ==========  ========  ====================
Mode       Period      scan_en   Use
=========  ==========  ========  ====================
func       0.680 ns    0         Functional operation
shift      10.0 ns     1         Scan shift
=========  ==========  ========  ====================

Every flip-flop is clocked on the rising edge of clk. Clock gates are ICG
cells behind pdsc_clkgate, which ORs its block's reset into the enable and
takes scan_en as the test enable. The SRAM wrappers hold their enables off
while scan_en is high. Scan is full, with mux-D flip-flops, and each
partition's chains end on its own top scan ports.

Every chain enters and leaves its level through an AND2 with scan_en,
added at the scan stage at the first flip-flop's SI and at the level's
scan_out port. In functional mode, with scan_en low, every scan_out port
therefore reads 0 and no scan_in port reaches a register, so no data
passes the scan ports. The scan-in gate matters because SDFH times SI
against the clock whatever SE holds. The top passes the slices' scan
pins straight to its own ports, as the RTL does, because a gate there
would change the partitions' inputs from the synthesized netlist's.
The slices' timing views carry no case analysis, so the top's own
functional timing still sees paths at the ports of the slices' chains,
and those ports keep functional budgets (section 10.3). Read flat, no
path passes a scan port in functional mode.

8.1 RTL freeze
--------------

The RTL is frozen at commit a69f3b1, the last commit that changed rtl/.
The first routed runs at both levels called for no RTL change: both levels
route and time on that RTL, its coverage is 100% of lines and branches at
both levels, and the routed netlists are proved equal to it. A later RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit.

9 Reference model
=================

The reference model in model/ implements sections 2 to 5 bit for bit and
writes the input beats and the expected output words of each test case. It
asserts the longest-block bound of section 4.5, the fullness bound of
section 4.1 and the history visibility rule of section 3.7.

10 Floorplan, clocking and budgets
==================================

10.1 Floorplan
--------------

The partition pdsc_slice is a rectangle whose signal pins all face the
spine of the top. Its size follows from the synthesized netlist at a
starting utilization of 63%, which counts the synthesized cells and the
macros over the core, before scan, taps and repair. The height and width
are grown together so that four copies, the spine and the channel make a
top of 2:1 with the long side south. With a slice core of W by H, an edge
margin of 5 um, a spine of 80 um and a channel of 12 um, the top is
2W + 90 wide and 2H + 22 tall, so 2:1 needs W = 2H - 23. With the core
area A this gives

::

    A = (cells + macros) / 0.63,    H = (23 + sqrt(529 + 8 A)) / 4,    W = A / H

The die adds one row (0.27 um) above and below the core and four sites
(0.216 um) either side, so that the followpin rails stay inside the die.
Its width steps by 1.728 um, the least common multiple of the M1, M3, M5
and M7 pitches and the site width, so that the mirrored copies keep every
vertical track and site column. Its height steps by two rows. The height
never falls below the line-buffer macros plus bands of 32 um in all.

The table below gives the outline from the synthesized slice of commit
b7422fa at 72 candidates, as floorplanned by the flow of commit 23575ee.

================================  ==================  ======================
Figure                            Value               Source
================================  ==================  ======================
Synthesized cell area             11,864 um2          netlist
Macro area                        5,899 um2           four fakeram_256x128, one fakeregfile_128x64
Core needed at 63%                28,195 um2          (11,864 + 5,899) / 0.63
Core height from the 2:1 rule     124.6 um            H of the equation
Die                               228.096 x 125.280   132 width steps, 464 rows
Core                              227.664 x 124.740   28,399 um2
Starting utilization              62.55%              floorplan check
================================  ==================  ======================

The four line-buffer macros (16.72 x 84 um, pins on their west edge in R0)
stand in the west part of the partition as two facing pairs. u_ram0 (MY)
and u_ram1 (R0) turn their pin edges to one channel, u_ram1 and u_ram2
stand back to back, and u_ram2 (MY) and u_ram3 (R0) share the second
channel. A channel is 14.256 um wide, which holds, between halos of 1 um,
the cells that drive or read the 532 pins of its pair (396 cells at 72
candidates) and about five BUFx2 hold buffers on each of the pair's 276
macro inputs (101 um2). Only those cells are tied to the channel. The
rest of the line buffer, the 240-bit block store above all, places freely,
because tying it to the channels made their mouths overflow (run record
of the line-buffer channels). The macros sit on the grid of rows and M4
tracks (2.16 um), so every macro pin lies on a track, and are centred in
height, which leaves bands of 21.60 um below and 19.68 um above, 41.28 um
in all.

The history macro (8.36 x 33.6 um) stands beside the spot where the
registers of ich settle in a trial placement, with its pin edge turned
towards them. Were that spot among the pairs it would close a band, so the
macro would then stand back to back with u_ram3 instead.

The table below gives the macro positions of the slice.

=====================  =============  ==================  ==================
Macro                  Orientation    x (um)              y (um)
=====================  =============  ==================  ==================
u_lbuf/u_ram0          MY             0.216 to 16.936     21.600 to 105.600
u_lbuf/u_ram1          R0             31.192 to 47.912    21.600 to 105.600
u_lbuf/u_ram2          MY             47.912 to 64.632    21.600 to 105.600
u_lbuf/u_ram3          R0             78.888 to 95.608    21.600 to 105.600
u_ich/u_ram            MY             198.072 to 206.432  73.440 to 107.040
=====================  =============  ==================  ==================

The slice routes signals on M2 to M5, with M1 for cell pins only. Its grid
has M1 and M2 followpin rails and M5 straps of 0.216 um at a pitch of
4.32 um for each net, which are also its supply pins. The macros' M4 rails
join the straps. Tap cells stand every 25 um.

The top places the four slices around a central spine. The edge margins
are 5.184 um at the sides and 4.32 um at the south and north edges, and
the channel is the largest width of at most 12 um that keeps the north
slices on the 2.16 um grid, so that every slice pin lands on a top M4
track. The spine is 79.488 um (46 width steps). The table below gives the
outline of the top from the slice above.

================================  ======================================
Figure                            Value
================================  ======================================
Die                               546.048 x 270.000 um, 2.022:1
Spine                             x = 233.280 to 312.768 um
Channel between slices            10.800 um, rows removed outside the spine
u_slice0                          (5.184, 4.320), R0
u_slice1                          (5.184, 140.400), R0
u_slice2                          (312.768, 140.400), MY
u_slice3                          (312.768, 4.320), MY
================================  ======================================

The spine macros stand in two columns either side of a 6.912 um gap that
carries the clock trunk, with their pin edges turned outwards to strips of
19.6 um that face the slices. The output FIFO stands at the south end,
above a band of 8.64 um for the pin logic sized from the area of pix_rx
and out_tx. Each rate buffer is centred on the cw_data pins of its slice
where the die allows. The table below gives the positions.

=====================  =============  ==================  ==================
Macro                  Orientation    x (um)              y (um)
=====================  =============  ==================  ==================
u_out_fifo/u_ram_lo    R0             252.848 to 269.568  12.960 to 54.960
u_out_fifo/u_ram_hi    MY             276.480 to 293.200  12.960 to 54.960
u_rbuf0/u_ram          R0             252.848 to 269.568  60.480 to 144.480
u_rbuf1/u_ram          R0             252.848 to 269.568  181.440 to 265.440
u_rbuf2/u_ram          MY             276.480 to 293.200  181.440 to 265.440
u_rbuf3/u_ram          MY             276.480 to 293.200  60.480 to 144.480
=====================  =============  ==================  ==================

The top routes signals on M2 to M7. Its grid has M1 and M2 followpin rails
and M5 straps (0.216 um at 4.32 um) over the spine rows, an M8 mesh of
1.6 um straps at 12.5 um and an M9 mesh of 1.6 um straps at 12.5 um over
the whole die (the pitch of each net's straps), via stacks from M8 down to
the slices' M5 supply pins, and M4 to M5 vias on the SRAM rails. A stack
from M5 to M8 has at most 8 rows of cuts, so that its M6 pad stays within
M6's 640 nm width limit. The chip feeds the top through bump pads of
16 um. Each supply's bumps stand on a square grid of 50 um, and the VSS
grid is offset from the VDD grid by half a pitch along the M9 straps and
by 6.25 um across them, so rows of VDD and VSS bumps alternate 25 um
apart. The nearest VDD and VSS
pads are 25.8 um apart centre to centre, 9 um apart edge to edge, a pitch
that a fine-pitch micro-bump array can build. Each pad stands where it
covers the most M9 straps of its own net, two at this mesh, and feeds
each of them. Static IR drop, measured at the workload's power at the
typical corner (0.70 V), is shared out as 1.0% of the supply (7 mV) inside
the partition from its M5 pins, and 2.0% (14 mV) in the top from the bumps
to the partition pins, 3% in all.

10.2 Clocking and cell budgets
------------------------------

clk enters at the centre of the south edge and reaches four taps through a
scripted H-tree on M7 and M6, one tap at the clock pin in the middle of
each slice's spine-facing edge. The table below gives the clock budget at SS.

===========================================  ===============  ============
Segment                                      Planned at SS    Limit
===========================================  ===============  ============
Pin to tap, H-tree                           150 ps
Partition clock pin to its registers         300 ps
Tap node to top registers, with padding      300 ps
Pin to any register                          480 ps           640 ps
Skew within the partition                    50 ps
Skew within the top                          50 ps
Arrival spread over the four taps            3 ps             10 ps
Skew between any two registers               110 ps           120 ps
===========================================  ===============  ============

The partition's clock pin now stands 290 um (Manhattan) from its farthest
corner, against the 260 um that the 300 ps of its tree assumed, so that
segment has the least margin. The configuration chain and rb_level launch
in one block and capture in another, and share the clock path only down to
the H centre or a tap node. The 5% OCV on the rest of both branches comes
to at most 40 ps at SS, so every net between a partition and the spine
carries delay cells in the top sized for 40 ps, and the partition port
budgets below hold that margin.

SLVT cells are at most 32% of the cells of each level, and LVT, which
gives every register and clock gate and the top's H-tree buffers, has no
limit. The slice's tree and the top's local trees are built of SLVT
buffers (BUFx10, BUFx12 and BUFx16f). Hold
buffers and delay cells stay under 7% of the cell area. At the
synthesized area that is 830 um2 in each slice. About five BUFx2 on each
of the 696 macro inputs of a slice (50 ps of hold at every corner) take
254 um2 of it. In the top the 40 ps delay cells on the partition nets, of
the order of two BUFx2 on each of about 830 nets, take some 121 um2
against 7% of the top's own 1,153 um2 (81 um2), so the top's share is
counted against the design's whole cell area.

10.3 Partition port budgets
---------------------------

Every port of pdsc_slice but clk meets a register in the spine of the top,
which stands beside the partition's spine-facing edge in the same
quadrant. One input budget and one output budget therefore serve every
functional port of the slice. The budgets count from the mean clock
arrival at the slice's registers, as the sign-off port check measures them.
The top delivers its side of each path within the budget, and the slice
closes the rest of the 680 ps period.

Late terms are taken at the SS corner and early terms at the FF corner, from
the kit's LVT Liberty. The wire is the longest run from a spine register to
a pin, 100 um of M4 (2.0 kohm and 19 fF). The clock offset of a spine
register from the slice's mean arrival is the design skew of 110 ps less
half of the slice's own 50 ps, which the slice's own timing already sees.
Below the tap node the top's clock branch is about 300 ps long, and its 5%
OCV adds 15 ps. The early side includes the 40 ps delay cells that the top
puts on every net between a partition and the spine.

The table below gives the terms of the budgets in ps.

===================================================  ==========  ==========
Term                                                 Late (SS)   Early (FF)
===================================================  ==========  ==========
Spine register clock-to-output, DFFHQNx2             55          29
BUFx4 driving the net, 20 fF late and 1 fF early     52          16
Wire from the spine register to the pin              19          0
Spine register setup and hold                        23          8
Top delay cells on the net                           0           40
Clock offset of the spine register                   85          85
OCV of the top's branch below the tap node           15          15
===================================================  ==========  ==========

Data terms carry the 5% derate. The four budgets follow, each rounded
outwards to a multiple of 5 ps.

::

    input max   =  85 + 15 + 1.05 x (55 + 52 + 19)    =  232, budget  235
    input min   = -85 - 15 + 0.95 x (29 + 16) + 40    =  -17, budget  -20
    output max  =  85 + 15 + 1.05 x (19 + 52) + 23    =  198, budget  200
    output min  =  0.95 x 16 + 40 - 8 - 85 - 15       =  -53, budget  -55

The table below gives the budgets of the slice's ports in each mode. An
input then leaves the slice 425 ps to its pin register and an output
460 ps from its register, after the 20 ps setup uncertainty. In return the
slice holds its inputs against data that changes 20 ps before its mean
clock edge, and keeps its outputs stable for 55 ps after it.

===================================  ===  ===========  ========  ========
Ports                                Dir  Modes        Max (ps)  Min (ps)
===================================  ===  ===========  ========  ========
rst_n                                in   all          235       -20
px_data, px_sof, px_eol, px_valid    in   all          235       -20
px_ready                             out  all          200       -55
cw_data, cw_valid                    out  all          200       -55
rb_level                             in   all          235       -20
cfg_in_data, cfg_in_valid            in   all          235       -20
cfg_out_data, cfg_out_valid          out  all          200       -55
scan_en                              in   flow         235       -20
scan_in                              in   flow         235       0
scan_out                             out  flow         200       0
scan_in                              in   func         235       -20
scan_out                             out  func         200       -55
scan_in                              in   shift        4000      0
scan_out                             out  shift        4000      0
===================================  ===  ===========  ========  ========

In shift mode the top's scan ports have 3000 ps at the pins, 30% of the
10 ns period, and the slice's scan budget adds 1000 ps for the top's wiring
from the south edge to the slice. In functional mode the slice's scan
ports are constant (section 8), so their budgets time no path and stay
only so that every port holds a budget in each mode. The top reads the
slices through their timing views, so its ports at the slices' chains keep
the budgets of the pixel input and the compressed output beside them in
functional mode (270 ps in, 305 ps out, 0 ps hold). The flow times the scan ports with
shift mode's hold budget and the functional setup budget, which is far
tighter than shift mode needs. scan_en has no budget in the sign-off modes,
which hold it at 0 or 1. The flow's constraints leave it free and time it at
the functional clock, so that layout buffers it and holds the shift paths.

10.3.1 Reference of the flat budgets
------------------------------------

Each level's own sign-off counts its port budgets from the mean clock
arrival at its own registers. Timed flat, the top's ports count from the
mean arrival over every register of the integrated design, as the flat
timing takes it, because that is the one reference that the design has
once the levels are joined. The slices' 76,012 registers outweigh the
top's 2,541, so the flat reference lies within 1 ps of the slices' own
mean and about 27 ps before the top's own mean at SS (run D of the clock
report: 437.5 ps against 464.8 ps). The top's port budgets are met in its
own sign-off with the top's reference, and in the flat timing with the
flat one. The top's own registers are balanced to the slices' insertion
(section 10.2), which keeps the two references within the top's own
register spread.

10.4 Drive and load
-------------------

Every input of both levels but clk is driven by a BUFx4_ASAP7_75t_L, the
buffer that drives a partition net from the spine. clk is driven by a
BUFx8_ASAP7_75t_L, the strongest drive that sign-off accepts at a port,
which stands for the H-tree tap at the slice and for the clock source at
the top. Every output of both levels carries 20 fF, the 19 fF of 100 um of
M4 and the 0.53 fF input of a BUFx4. At the top this assumes that the
registers of the display pipe and of the link layer stand within 100 um of
the pin field.
