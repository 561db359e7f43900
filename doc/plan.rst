.. ---------------------------------------------------------------------------
.. plan.rst  Specification of the volume rendering engine
.. ---------------------------------------------------------------------------

============================
Deseronto-VRE specification
============================

1 Design
========

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC. It casts
orthographic rays through an 8-bit volume held in DRAM and returns one RGBA
pixel for each ray. Nine identical tiles, in three columns of three, do the
sampling and compositing. A strip on the south edge holds all ten SRAMs and
the top's logic, which includes the AXI4 read master, the brick cache, the
region tables, the ray scheduler and one streamer for each column. The block
runs at 1.35 GHz on the ASAP7 PDK.

Each column is fed from the south by its own 256-bit bus, which every tile
registers and passes north. Brick requests and finished pixels travel south
on a return chain through the same tiles. Pixels leave on a 64-bit AXI4-Stream
port, the volume arrives on a 256-bit AXI4 read port, and software loads the
view and the tables over a 32-bit AXI4-Lite port.

Two levels are hardened, vre_tile (one tile, placed 3 x TILE_ROWS times) and
vre_top (the strip logic, the SRAMs and the tile instances). TILE_ROWS is a
parameter of vre_top only, planned at 4 and accepted from 2 to 4, and is set
to 3 from the cell count of section 11.6. The tile has no parameters. Its
number of brick slots is the package constant BRICK_SLOTS, which is 5.

The block is a rectangle of 317.142 x 486.000 um (154,131 um2, top run 13),
with the strip 169.01 um high along the south edge and the tiles,
92.448 x 92.340 um each (8,536.6 um2, tile run 3), in a regular grid above
it. The outline goals set at RTL freeze are at most 155,000 um2 for the
block and 8,540 um2 for a tile. The floorplan, power grid, clock tree and timing budgets are
given in the Deseronto-VRE physical design, sections on floorplan and
clocking.

2 Operation
===========

A frame runs as follows.

1. Software writes the volume and image sizes, the view vectors, the
   threshold, the 17-entry table and the three DRAM addresses, then writes
   CONTROL.start.
2. The core copies every frame register into shadow registers, sends a FRAME
   message with the table, the step vector and the threshold to every tile,
   invalidates the brick cache and loads both region tables from DRAM.
3. The scheduler walks the image in packets of eight rays (a 4 x 2 pixel
   block), computes each ray's first sample inside the volume and its sample
   count, and sends a descriptor to a tile that can take one.
4. Each tile requests the bricks that its rays need, samples and composites
   them, and returns each pixel with its coordinates.
5. The stream output sends pixels in the order in which they arrive, with
   tlast on the frame's last transfer.
6. STATUS.done is set once every pixel has been accepted and the request
   queue, lookups, outstanding reads, prefetch queue, assembler and streamers
   are all empty. While lite_rst_n stays high, it is set at most
   61 x TILE_ROWS + 15 lite_clk cycles (198 with three rows) after the later
   of the handshake of the frame's last pixel and that of its last read beat
   (rlast). That bound allows for every brick request still open at that
   point, at most 15 x TILE_ROWS of them, each of which adds up to four
   lite_clk cycles to the TILE_ROWS + 15 taken with none open.

All rays of a frame share one step vector. A ray ends after its last sample
inside the volume, or after the sample that brings its opacity to the
threshold. Sample positions are exact fixed-point sums, so a ray's samples do
not depend on the order in which bricks arrive. Scheduling therefore changes
only the throughput, never a pixel.

Register writes during a frame act at the next start. A start written while
busy is ignored and flagged. The port behaviour and the register map are
specified in the Deseronto-VRE interface.

3 Tile
======

3.1 Units
---------

A tile holds the units listed below, in pipeline order.

=============  ============================================================
Unit           Function
=============  ============================================================
Bus stage      registers the column bus and the return chain and passes both on
Ray state      eight rays, flags and the descriptor of the next packet
Brick buffer   five slots of 125 voxels (a brick and its apron) in 8 banks
Request logic  requests bricks for waiting rays and ahead of rays
Sampler        eight bank reads and seven lerps in x, then y, then z
Classifier     17-entry RGBA table, lerp between two entries
Compositor     front-to-back accumulation, early termination, squash
Pixel output   rounds RGBA to 8 bits and holds the pixel until it is sent
=============  ============================================================

The brick buffer is split into eight banks by the parity of the local voxel
coordinates, so that the eight corners of a sample always fall in different
banks and are read in one cycle. Bank p holds the voxels with
p = (lz & 1) << 2 | (ly & 1) << 1 | (lx & 1), which gives banks of 27, 18,
18, 12, 18, 12, 12 and 8 voxels. The bank layout is the BRICK message layout
of section 8.3.

3.2 Issue slots
---------------

A free-running counter, cleared by the core reset, selects ray i in every
cycle whose count modulo 8 is i, so each ray gets one issue slot in eight. In
its slot an active ray does one of the following.

* It samples when its brick (p >> 14 on each axis) is held in a slot with
  data. The position advances by D and the count falls by 1.
* It leaps when its region (p >> 16 on each axis) is covered by a slot
  marked empty (section 3.4). The ray advances by j steps, and nothing is
  composited.
* Otherwise the slot is a bubble.

The leap length j is the first entry of the table below for which both
conditions hold. Because a region is a box, a ray that lies in it at p and
at p + (j - 1)D lies in it at every step between, and the count condition
keeps every step inside the volume.

==  ==============  =================================
j   Count at least  Also in the region of p
==  ==============  =================================
16  16              p + 15D
8   8               p + 7D
4   4               p + 3D
3   3               p + 2D
2   2               p + D
1   1               no condition
==  ==============  =================================

A ray with count 0 is not active. A descriptor ray with count 0 produces an
all-zero pixel as soon as its packet starts.

3.3 Compositor loop
-------------------

The accumulated colour and opacity of a ray must be read, updated and
written back within its eight cycles. The loop is the transmittance
4095 - A, the first multiply (the weight), the opacity add, and the second
multiply (weight times colour) feeding the three colour adds. Both
multiplies get a pipeline stage of their own. The stages in front of the
compositor are feed-forward and may be as deep as timing needs.

When a sample brings a ray's opacity to the threshold, the ray ends and the
samples of that ray already in the pipeline behind it are squashed. A ray
also ends when its count reaches 0, once its last sample has been composited
or leapt over.

3.4 Brick slots and requests
----------------------------

The tile has five brick slots (BRICK_SLOTS). A slot is unreserved, waiting
for a delivery, or holding a brick that has landed. A slot that holds an
EMPTY brick covers every brick of that brick's region, because the rule of
section 6.7 decides emptiness for a whole region. A brick is covered when a
waiting or holding slot is reserved for exactly that brick, or when a slot
holding an empty brick covers its region.

The request logic chooses among the candidates listed below, in this order
of priority.

* A waiting ray is an active ray whose own brick is not covered.
* A look-ahead is the brick of p + 8D. In each issue slot of a ray it is
  noted when the count is above 8 and that brick differs from the ray's own,
  and cleared otherwise. It is a candidate while the ray is active, the
  brick is not covered, and the ray is not nearly opaque, which means
  A >= 2 x THRESHOLD - 4095.

The nearly-opaque test stops the look-ahead of a ray that is likely to end
within a few samples. Note that with THRESHOLD at 2047 or below every ray
counts as nearly opaque, and the tile then requests bricks for waiting rays
only.

Among candidates of one kind, the ray whose own brick has the smallest depth
comes first. The depth is sx * bx + sy * by + sz * bz, where s is the sign
of the step on each axis (-1, 0 or +1), so a look-ahead is ordered by the
depth of its ray, not of the brick ahead. Ties go to the lowest ray index.
The choice is registered over three cycles, and the chosen brick is checked
again against the slots before one is reserved.

A slot is free when it is unreserved, or when it holds a brick that covers
no active ray's brick. A free slot is spare when it is unreserved or when no
active ray can enter its brick again. Ray brick coordinates only move in the
sign of the step. On each axis with a non-zero step, the rear corner of
the active rays is their least brick coordinate counted in that sign (c for
a positive step, 63 - c for a negative one). A free holding slot whose
coordinate, counted the same way, lies below the corner on any such axis is
spare. A slot marked empty is judged by its region coordinate. The corner is
one cycle old.

A look-ahead may take only a spare slot. A waiting ray takes a spare slot
when there is one, and otherwise any free slot. The lowest-numbered slot
that may be taken is reserved for the brick, and the request is sent on the
return chain. No further slot is reserved until that request has entered
the chain, so a tile holds at most one unsent request and at most five
unanswered ones.

A reserved slot stays reserved until its delivery lands, even when no ray
needs the brick any more. Deliveries are matched to waiting slots by brick
coordinates, and a delivery that no slot is waiting for is dropped. A brick
is requested only while it is not covered, so at most one slot waits for
any brick.

Waiting cannot deadlock. Every request is answered, because the top never
refuses or drops one. A slot therefore either waits for a delivery that will
land, holds the brick of an active ray, which then samples or leaps, or is
free. A waiting ray may take any free slot, so look-ahead slots that have
landed and hold no active ray's brick never keep it waiting.

A FRAME message clears every slot, every ray and a waiting descriptor.

3.5 Pixel output and return chain
---------------------------------

A ray is finished when it has ended and none of its samples is left in the
pipeline. Its accumulated RGBA is then rounded to 8 bits and held in ray
state until the pixel lane of the return chain takes it, and finished rays
are sent lowest index first. A tile inserts its own item into a lane only in
a cycle in which no item is forwarded from the north on that lane. Brick
requests always move. Pixels are inserted only while the tile's registered
pixel-stop bit is 0, and only while the tile holds no request that it has
not yet sent, so a packet's requests reach the top no later than its last
pixel.

3.6 Packets and descriptors
---------------------------

A tile holds one running packet and at most one waiting descriptor. A
descriptor that arrives while a packet runs is stored beside the ray state.
The stored packet starts when every ray of the running packet has ended, no
sample is left in the pipeline and all eight pixels have left the tile. A
descriptor that arrives at an idle tile starts the same way at once. Every
pixel of a packet therefore leaves the tile before any pixel of its next
packet. The scheduler never sends a descriptor to a tile that holds a
running packet and a waiting one (section 4.3).

4 Top
=====

4.1 Units
---------

The top holds the units listed below.

=================  ============================================================
Unit               Function
=================  ============================================================
Lite registers     AXI4-Lite slave and registers, in the lite_clk domain
Frame control      start, shadow copy, FRAME broadcast, done, FRAME_CYCLES
Ray scheduler      packet walk, ray setup with exact division, descriptor queue
Request queue      brick requests from all tiles, merged by brick, front to back
Region check       reads both region SRAMs and answers empty bricks
Brick cache        tag store, reference counts, replacement, prefetch
Read master        AXI4 bursts, fills, region table loads
Apron assembler    builds the 125-voxel brick image from the cache SRAMs
Column streamers   one per column, FRAME, descriptors and bricks north
Return collectors  one per column, requests and pixels off the return chain
Stream output      three 16-entry pixel FIFOs and the AXI4-Stream master
=================  ============================================================

4.2 Frame control
-----------------

The core takes a start through the handshake of section 9.3. In that cycle it
copies the registers from VOLUME_DIM (0x10) up to REGION_MAX_ADDR_HI (0x74)
and the table into shadow registers, and derives a 17-bit zero-opacity mask
from the shadow table (bit i set when TABLE[i].A is 0). Every unit of the frame reads the shadow copy only.
The FRAME message goes to every tile of every column before any descriptor.
The brick cache is invalidated and both region tables are loaded, and brick
requests wait in the queue until the tables are in place.

Done follows the rule of section 2, step 6, and FRAME_CYCLES is counted as
defined in the Deseronto-VRE interface, section 5.

4.3 Ray scheduler
-----------------

Packets are walked in raster order, with the packet column fastest. Each ray
is set up by the rules of section 6.2, with one pipelined divider for each
axis, in at most 40 cycles a packet. Descriptors are computed ahead into a
queue with one entry for every tile (nine at TILE_ROWS = 3), so a tile does
not wait for ray setup. An entry is taken when its packet starts to issue,
and its descriptor is complete about 52 cycles later. A tile takes one
descriptor and then none until pixels of that packet come back, so tiles
that come free together never ask for more descriptors than there are
tiles, and each is served from a complete entry.

The scheduler counts the packets that each tile holds and the pixels of the
older one that have reached the top. A tile is idle when it holds no packet,
and can take a second descriptor when it holds one packet of which at least
four pixels are back. The next descriptor goes to an idle tile when there is
one, and otherwise to a tile that can take a second. Among tiles of the same
kind the nearest row comes first (row 0 next to the strip), then the lowest
column, from west to east. A tile that holds two packets gets no
descriptor. Its count falls when the eighth pixel of its older packet
arrives, since a tile returns the pixels of its packets in order (section
3.6).

4.4 Request queue
-----------------

The queue takes up to three requests a cycle, one from each column. It has
one bank for each column, of BRICK_SLOTS x TILE_ROWS entries (15, and 45 in
all). A new entry is made in the bank of the requesting column, or in the
bank of the lowest column when several columns ask for the same new brick in
one cycle. Every entry therefore carries the request of at least one
reserved slot of its bank's column. That slot stays reserved until the brick
has landed, which is after the entry is freed, so a bank never holds more
entries than its column has slots and no request is refused.

A request for a brick that has an open entry is merged into it by setting
the requester's bit in the entry's 12-bit destination mask (column and row).
An entry stays open until the last write of its image (section 4.8), so one
assembly serves every tile that asked before then. An entry answered as
empty closes when its EMPTY message is taken for delivery. A request after
an entry has closed makes a new entry.

Entries are passed to lookup front to back, once the region tables are
loaded. The depth of brick (bx, by, bz) in the top is the sum over the axes
of b for a positive step, 63 - b for a negative step and 0 for a zero step.
It orders bricks in the same way as the depth of section 3.4. The entry with
the smallest depth among those not yet looked up goes next, with ties to the
lower entry index. The minimum is registered in three stages, and an entry
taken while a result is on its way is skipped.

4.5 Region check
----------------

At lookup, the region check reads byte rx of word rz * 16 + ry in both region
SRAMs, with (rx, ry, rz) = (bx >> 2, by >> 2, bz >> 2). When the brick is
empty by the rule of section 6.7, it is answered with an EMPTY message and
needs no pairs.

4.6 Brick cache
---------------

The cache holds 256 brick pairs of 8 x 4 x 4 voxels in eight SRAMs, one for
each parity class. A pair occupies one word address in all eight SRAMs. The
tag store is built as eight banks by {px[0], py[0], pz[0]}, each of two sets
(py[1]) of 16 ways, so that the pairs of one brick fall into different banks
and are looked up in the same cycle. The word address is
{px[0], py[0], pz[0], py[1], way}, and the tag is {px[4:1], py[5:2], pz[5:1]}.

Brick (bx, by, bz) with its apron covers the voxels 4b to 4b + 4 on each
axis. It needs the pairs with px from bx >> 1 to (bx + 1) >> 1, py from by to
by + 1 and pz from bz to bz + 1, which are four pairs when bx is even and
eight when it is odd. Pairs outside the volume (px >= NPX, py >= NPY or
pz >= NPZ) are never read and take no way.

Every way has a reference count of the placed demand lookups whose
assembly has not yet read it. A way is replaceable when it is invalid, or
when its count is 0 and no fill is on its way to it. Each way also has a
recent mark, which a demand lookup sets when it hits or allocates the way.
The victim is taken from the replaceable ways of the set that have no mark,
or from all replaceable ways when none is unmarked, in round-robin order
after the set's last victim. When the victim is a marked way, the set is
aged, which clears the marks of its other replaceable ways. A prefetch
allocation clears the mark of its way, and a prefetch hit changes nothing.
The marks steer the choice of victim only.

A demand lookup is placed when each pair that it needs either hits or finds
a victim, the demand miss queue of each bank with a miss has room, and the
assembler has a free slot (section 4.8). Otherwise it stalls, the lookup
behind it is cancelled, and both are issued again in order. A placed lookup
adds 1 to the count of each of its ways. The assembler's read of a pair
lowers the count a cycle after the read, through a register beside the
counts, so a way stays held one cycle longer than its last read; a release
in the cycle of a start is dropped, since the counts are cleared then.

No set runs out of replaceable ways for good. Two pairs of one request lie
in different banks, so a request pins at most one way of any set. At most
fifteen lookups are placed and not yet read, so at most fifteen ways of a
set are pinned. The sixteenth way is either replaceable or waits for a fill
that completes without waiting for any request. A lookup can therefore wait
for DRAM, but never for another request, and the waits cannot form a cycle.

A lookup that finds its pair already being fetched waits for that fill, and
the pair is not read twice. Every way is invalidated at the start of each
frame.

4.7 Prefetch and read master
----------------------------

Demand lookups are issued back to back, in the order in which the region
check passes them on. In each cycle with no demand to issue, one lookup is
issued for a neighbour of the latest demand, the brick one step on along an
axis in the sign of the step, x first, then y, then z. Axes with a zero step
and neighbours outside the volume are left out, and neighbours not yet
looked up are dropped when a newer demand issues. A neighbour lookup
allocates a way for each missing pair inside the volume when its set has a
replaceable way and its bank's prefetch queue has room, and drops the pair
otherwise. Prefetched pairs are not pinned.

Each bank of the tag store has a demand miss queue and a prefetch queue of
two entries. The read master reads each pair with one burst of four 32-byte
beats, with up to 16 bursts outstanding. At a start it first loads the two
region tables, 32 bursts each, and then takes demand misses before
prefetches, each over the banks in round-robin order. When the last beat of
a pair arrives, the pair is written into all eight SRAMs in one cycle, class
c taking bytes 16c to 16c + 15. Fills take priority over assembly reads, and
an assembly read that meets a fill waits a cycle. A burst with an error
response fills its pair with zeros and sets STATUS.axi_error, and the frame
completes.

The read data registers take the port's data in every cycle, without an
enable, and are read only in the cycle after a beat. While the region
tables load, the upper half of each beat is kept for the second SRAM word
by the region loader. The read master's busy flag is registered for frame
control, which stands across the strip, and lags the master by a cycle.
Frame control therefore ends a frame only after two idle cycles in a row: a
unit that hands work to the read master is busy in the cycle in which it
does so, and the lagging flag shows that work in the next.

4.8 Apron assembler
-------------------

A placed demand lookup holds one of fifteen assembler slots until its last
pair has been read. Its record reaches the slot table a cycle after the
lookup is placed, through an input register that already counts as a held
slot. Fill notices reach the slot table a cycle late as well, so a fill
that the lookup did not see is applied once the slot holds the record. A
slot is ready when all its pairs are present. The
nearest ready slot, by the depth of section 4.4, is assembled first, so that
tiles ahead of the others wait and their requests for the same bricks merge.
The minimum is registered in three stages. When its result is no longer
ready and the assembler is idle, the lowest-numbered ready slot is taken
instead.

The assembler reads one pair a cycle in all eight SRAMs, four cycles for an
even bx and eight for an odd one, and builds the 125-voxel image in tile
bank order. A pair outside the volume is not read, but keeps its cycle.
Each pair read lowers the reference count of its way. Since 4b is even,
local and global coordinates have the same parity, so tile bank p takes its
voxels from class SRAM p. Voxel (lx, ly, lz) is global
(4bx + lx, 4by + ly, 4bz + lz), and is found in its pair at byte j of class
c by the layout of section 7.1.

Every voxel with a global coordinate at or above its axis length is set to 0,
whether its pair was read or not, because a pair that is partly outside the
volume can hold any byte in DRAM. The entry closes with the last write of
its image. Its destination mask is read when the image moves to the delivery
register, at least a cycle later, and the image goes to the streamers with
that mask. An EMPTY answer uses the same delivery register, in a cycle in
which no image is complete or in its last writes, so images go first.

4.9 Streamers, collectors and stream output
-------------------------------------------

Each column has a streamer, which sends FRAME, DESC, BRICK and EMPTY
messages north with a destination mask. A message is never interrupted, and
the order between a waiting descriptor and a waiting delivery is free. A
delivery addressed to several columns leaves on all of them in the same
cycle. The streamer also drives the column's pixel-stop bit and, while the
core is in reset, the reset bit.

Each column has a return collector, which registers the return chain from
the first row. Requests go to the request queue, and pixels to the column's
own 16-entry pixel FIFO. The scheduler counts the pixels of each tile as
they leave the collector (section 4.3).

The stream output takes the three FIFOs in turn and sends each pixel on the
AXI4-Stream port, with tlast on the frame's last transfer. A column's stop
bit is raised while its FIFO has fewer free entries than the column's round
trip (section 8.5).

5 Memories
==========

The ten SRAMs are the kit's fakeram_256x128, single-port, 256 words of 128
bits with a synchronous read, each behind the wrapper vre_sram_256x128. The
project keeps its own behavioural model of the macro, which writes the word
as given (the kit's model ORs it into the old word), reads without X, and is
named as the macro's model in both sign-off configurations. The instances are
listed below.

=========  ===================================  ===========================================
Instances  Use                                  Word
=========  ===================================  ===========================================
8          brick cache, one per parity class c  16 voxels of class c from one brick pair
1          region minimum                       16 regions, byte rx at bits [8rx+7:8rx]
1          region maximum                       as region minimum
=========  ===================================  ===========================================

The brick-cache word address is {set, way}, and the region word address is
rz * 16 + ry. Everything else is flip-flops, including each tile's brick
buffer (5 x 1000 bits), the tables, the tag store, the request queue and the
pixel FIFOs.

6 Arithmetic and formats
========================

The rules of this section are bit-exact. The reference model and the RTL
compute every pixel by them.

6.1 Voxels and positions
------------------------

Voxels are 8-bit unsigned. The volume is nx x ny x nz voxels, each size from
2 to 256, and voxel (x, y, z) sits at integer coordinates. A voxel with any
coordinate at or above its axis length reads as 0, in the sampler, in the
region tables and in the model.

Positions are unsigned 8.12 fixed point on each axis (20 bits, in voxel
units). For a position p, the integer part is p[19:12], the eight fraction
bits used by the lerps are p[11:4], and the brick coordinate is p[19:14].

6.2 Ray setup
-------------

ORIGIN, U, V and D (the STEP registers) are signed with 12 fraction bits. The
ray of pixel (x, y) starts from P0 = ORIGIN + x * U + y * V, computed exactly
on each axis (x and y below 1024, so P0 fits 28 signed bits). Sample k is at
P0 + k * D, for integer k >= 0. A position is inside the volume when
0 <= P <= L on every axis, with L = 4096 * n - 1 for that axis.

A ray's samples inside the volume are k0 to k1, an interval computed on each
axis by exact integer division, as listed below. Floor and ceiling are the
mathematical ones, also for negative numerators.

======  =====================  ===========================
Step D  Lowest k               Highest k
======  =====================  ===========================
D > 0   ceil(-P0 / D)          floor((L - P0) / D)
D < 0   ceil((P0 - L) / (-D))  floor(P0 / (-D))
D = 0   none                   none
======  =====================  ===========================

An axis with D = 0 sets no bound when 0 <= P0 <= L, and the ray misses
otherwise. k0 is the largest of 0 and the lowest bounds, and k1 the smallest
of the highest bounds. When k0 > k1 the ray misses, its count is 0 and its pixel
is all zero. Otherwise the count is min(k1 - k0 + 1, 4095) and the start
position is P0 + k0 * D. The descriptor carries the start position and the
count.

6.3 Trilinear sampling
----------------------

Every linear interpolation is computed as below.

::

   lerp(a, b, f) = a + (((b - a) * f + 128) >>> 8)

Here a and b are 8-bit unsigned, f from 0 to 255, and an arithmetic shift of the
signed sum, which rounds toward minus infinity. The result lies between a
and b, and f = 0 returns a. For example lerp(10, 200, 64) = 58,
lerp(200, 10, 64) = 153 and lerp(200, 10, 65) = 152.

At position p, let ix = p_x[19:12] and fx = p_x[11:4], and the same for y and
z. Corner c[dx][dy][dz] is voxel (ix + dx, iy + dy, iz + dz). The sample s
is computed in this order:

1. c00 = lerp(c000, c100, fx), c10 = lerp(c010, c110, fx),
   c01 = lerp(c001, c101, fx), c11 = lerp(c011, c111, fx)
2. c0 = lerp(c00, c10, fy), c1 = lerp(c01, c11, fy)
3. s = lerp(c0, c1, fz)

6.4 Classification
------------------

The table holds 17 RGBA entries T[0] to T[16] of 8 bits per channel. With
i = s >> 4 and f = (s & 15) * 16, each channel is
lerp(T[i].ch, T[i+1].ch, f). When s & 15 is 0, the result is T[i] and
T[i+1] is not used.

6.5 Compositing and termination
-------------------------------

Each 8-bit channel is widened to 12 bits as x12 = (x8 << 4) | (x8 >> 4), so
255 becomes 4095. Every ray keeps 12-bit unsigned accumulators R, G, B and A,
starting at 0, and for each composited sample computes, in this order:

1. T = 4095 - A
2. w = (T * a12) >> 12
3. A = A + w
4. C = C + ((w * c12) >> 12) for each of R, G and B

The products are truncated. A never exceeds 4094, because w < T whenever T
is non-zero, and every colour stays at or below A, so nothing overflows. As
an example, one sample with alpha 128 (a12 = 2056) and red 255 gives w = 2055,
A = 2055 and R = 2054.

The ray ends after the first composited sample for which the new A is at or
above THRESHOLD, or after its last sample. Samples in empty bricks are not
composited and are not tested against the threshold. THRESHOLD 0 therefore
ends a ray after its first composited sample, and THRESHOLD 4095 never ends
one early.

6.6 Output
----------

Each channel of the finished ray is rounded to 8 bits as
min(255, (v + 8) >> 4). The example above gives R = 128 and A = 128. A ray
that misses the volume, or composites nothing, returns 0 in every channel.

6.7 Empty bricks
----------------

Each 16 x 16 x 16 region of the volume has one byte in the minimum table and
one in the maximum table (section 7.2). They cover the region and the
one-voxel apron on its high sides, with voxels beyond the volume taken as 0.
Brick (bx, by, bz) lies in region (bx >> 2, by >> 2, bz >> 2). With that
region's min and max, the brick is empty when every table entry i from
min >> 4 to (max + 15) >> 4 has zero_mask[i] = 1, that is, zero opacity in
the frame's shadow table. Samples in an empty brick are skipped.

Skipping never changes a pixel for THRESHOLD of 1 or more. The proof runs as
follows.

1. A sample in brick b uses corners from 4b to 4b + 4 on each axis. Region
   r = b >> 2 with its apron covers 16r to 16r + 16, which contains them.
   Voxels beyond the volume are 0 in both the sampler and the tables, so
   every corner lies between min and max.
2. Each lerp result lies between its inputs, so min <= s <= max.
3. The classifier reads entry s >> 4, and entry (s >> 4) + 1 only when
   s & 15 is not 0, so it reads only entries from min >> 4 to
   (max + 15) >> 4. All of them have A = 0, so the sample's alpha is 0.
4. With a12 = 0 the weight w is 0, and neither A nor any colour changes.
5. A was below THRESHOLD before the sample, or the ray would have ended, so
   the unchanged A does not end the ray either. The composited and the
   skipped sample leave the ray in the same state.

With THRESHOLD 0 the rule of section 6.5, which counts only composited
samples, defines the pixel, and the model and the RTL both apply it.

6.8 Packets
-----------

The image is width x height pixels, width a multiple of 4 and height a
multiple of 2. Packet (pxb, pyb) holds rays i = 0 to 7 for pixel
x = 4 * pxb + (i & 3), y = 2 * pyb + (i >> 2). Packets are walked in raster
order with pxb fastest.

7 DRAM layout
=============

7.1 Volume
----------

The volume is stored as brick pairs of 8 x 4 x 4 voxels, 128 bytes each,
ordered by parity class, so that one four-beat burst fills one 128-bit word
in each of the eight class SRAMs. With NPX = ceil(nx / 8), NPY = ceil(ny / 4)
and NPZ = ceil(nz / 4), the byte of voxel (x, y, z) is found as listed below.

===========  =======================================================
Quantity     Value
===========  =======================================================
pair         px = x >> 3, py = y >> 2, pz = z >> 2
pair offset  VOLUME_ADDR + ((pz * NPY + py) * NPX + px) * 128
class        c = (z & 1) << 2 | (y & 1) << 1 | (x & 1)
index        j = (hz * 2 + hy) * 4 + hx
             hx = (x & 7) >> 1, hy = (y & 3) >> 1, hz = (z & 3) >> 1
byte         pair offset + 16c + j
===========  =======================================================

Beat b of a burst holds bytes 32b to 32b + 31 of the pair, byte 0 of the beat
in rdata[7:0]. Class c is therefore one 128-bit word, voxel j at bits
[8j+7:8j], in half c & 1 of beat c >> 1. Bytes of a pair that lie beyond the
volume may hold any value. Pairs with px >= NPX, py >= NPY or pz >= NPZ are
never read.

7.2 Region tables
-----------------

Each region table is 4096 bytes with a fixed 16 x 16 x 16 layout, whatever
the volume size. Region (rx, ry, rz) is at byte (rz * 16 + ry) * 16 + rx. At
every start the table is read in 32 bursts into its SRAM, word rz * 16 + ry
holding byte rx at bits [8rx+7:8rx]. Beat b of burst k carries words
8k + 2b (low half) and 8k + 2b + 1 (high half).

The entry of region (rx, ry, rz) is the minimum, or the maximum, of the
voxels with x from 16rx to 16rx + 16, and the same for y and z, where every
voxel with a coordinate at or above its axis length counts as 0. Entries of
regions wholly outside the volume are never read.

8 Column bus and return chain
=============================

8.1 Bus fields
--------------

Each column has one northbound bus. Every tile registers all fields of
bus_in and drives bus_out from those registers, with the mask shifted right
by one. A tile takes a beat when valid and bit 0 of its registered mask are
both 1. The fields are listed below, and the tile ports that carry them are
in the Deseronto-VRE interface, section 7.

=====  =====  ============================================================
Field  Width  Meaning
=====  =====  ============================================================
valid  1      a beat is present
kind   2      0 FRAME (3 beats), 1 DESC (3 beats), 2 BRICK (4 beats), 3 EMPTY (1 beat)
mask   4      destination rows, bit r for row r (row 0 next to the strip)
index  2      beat number within the message
tag    20     DESC {pixel y of ray 0, pixel x of ray 0}, BRICK and EMPTY {00, bz, by, bx}, FRAME 0
data   256    beat payload
stop   1      pixel-stop level of the column, not part of a message
reset  1      core reset level, not part of a message
=====  =====  ============================================================

A message is sent as consecutive beats 0 to n - 1 with no gap and no other
message in between. Beat b carries bits [256b+255:256b] of the message image.
The top drives reset = 1 on all three columns while the core is in reset, and
row r sees it r + 1 cycles after the top.

8.2 FRAME and DESC
------------------

FRAME goes to every tile of every column (mask 1111) at the start of each
frame. DESC goes to one tile. Their images are listed below, and every bit
not listed is 0.

=======  ===============  ========================================
Message  Bits             Field
=======  ===============  ========================================
FRAME    [32i+31:32i]     TABLE[i], i = 0 to 16, R in the low byte
FRAME    [559:544]        STEP_X
FRAME    [575:560]        STEP_Y
FRAME    [591:576]        STEP_Z
FRAME    [603:592]        THRESHOLD
DESC     [96i+19:96i]     ray i start x (8.12), i = 0 to 7
DESC     [96i+39:96i+20]  ray i start y
DESC     [96i+59:96i+40]  ray i start z
DESC     [96i+71:96i+60]  ray i count
=======  ===============  ========================================

Ray i of a descriptor is pixel (x0 + (i & 3), y0 + (i >> 2)), where x0 and y0
are the tag's pixel of ray 0.

8.3 BRICK and EMPTY
-------------------

A BRICK message carries the 125 voxels of a brick and its apron, local
coordinates 0 to 4 on each axis, in tile bank order. Voxel k of the image is
at bits [8k+7:8k], and beat 3 carries bits [999:768] in its low 232 bits with
the rest 0. Bank p = (lz & 1) << 2 | (ly & 1) << 1 | (lx & 1) starts at the
voxel index listed below.

=====  ==  ==  ==  ==  ==  ==  ===  ====
Bank   0   1   2   3   4   5   6    7
=====  ==  ==  ==  ==  ==  ==  ===  ====
Size   27  18  18  12  18  12  12   8
Start  0   27  45  63  75  93  105  117
=====  ==  ==  ==  ==  ==  ==  ===  ====

Inside bank p, voxel (lx, ly, lz) is at start + (hz * NY + hy) * NX + hx, with
hx = lx >> 1, hy = ly >> 1 and hz = lz >> 1. NX is 3 when bit 0 of p is 0
(lx even) and 2 when it is 1, and NY and NZ follow bits 1 and 2 the same way.
Local voxel (lx, ly, lz) is global voxel (4bx + lx, 4by + ly, 4bz + lz).

An EMPTY message is one beat with data 0. It tells the tile that the tagged
brick is empty.

8.4 Return chain
----------------

The return chain has a request lane and a pixel lane, which move together,
one register a hop. The fields are listed below.

=========  =====  ======================================================
Field      Width  Meaning
=========  =====  ======================================================
req_valid  1      a brick request is present
req_brick  18     {bz, by, bx}
req_row    2      source row
pix_valid  1      a pixel is present
pix_data   52     [31:0] RGBA (R low), [41:32] x, [51:42] y
pix_row    2      source row
=========  =====  ======================================================

A tile forwards each item from the north with its row increased by 1, and
inserts its own item with row 0 into an empty slot of the lane. The row
field at the top is thus the source tile's row. The return inputs of the
last row are tied to 0.

8.5 Pixel stop
--------------

Each column has its own pixel FIFO of 16 entries in the top and its own stop
bit. The stop bit is raised while the column's FIFO has fewer than
2 x TILE_ROWS + 4 free entries, 10 with three rows. That is the column's round
trip: TILE_ROWS hops for the stop bit to reach the last row, TILE_ROWS hops
for that row's last pixel to come back, the tile's insertion register and the
collector register, and the stop register and FIFO write in the top. At most
one pixel a cycle arrives, so a FIFO never overflows.

Only the pixel lane stops, and pixels already on the chain are kept. A
stalled AXI4-Stream sink therefore never blocks brick requests, and a column
whose FIFO fills does not stop the other two.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The block has one clock pin. The clocks are defined below.

========  =====================================  =========  =================================
Clock     Source                                 Period     Registers
========  =====================================  =========  =================================
clk       port clk                               740.7 ps   everything but the lite registers
lite_clk  clock gate on clk, enable lite_clk_en  1481.5 ps  AXI4-Lite slave and registers
========  =====================================  =========  =================================

The gate is the wrapper vre_clock_gate around the kit's integrated clock
gate, with test_mode on its test enable. lite_clk_en is high in every second
clk cycle, so lite_clk rises on every second clk edge, in phase with the
SoC's own 675 MHz clock. The gate stands in the same tree as every other
sink, and paths between clk and lite_clk are synchronous and timed, never
synchronized. The SRAMs are clocked about 50 ps earlier than the registers
that drive their inputs, to ease hold at the SRAM inputs and give time to
the read path. The clock tree is described in the Deseronto-VRE physical
design, section on clocking.

9.2 Resets
----------

Each clock has its own reset, rst_n for clk and lite_rst_n for lite_clk,
both active low and asynchronous at the port. Each passes through
vre_reset_sync, a two-stage synchronizer of both edges in its own domain, so
assertion and release are both synchronous and no flop has an asynchronous
reset. In test_mode the synchronizer is bypassed and the port value is used.
The core reset then passes one register for each unit (frame control,
scheduler, each unit of the brick path, each streamer and collector, and
the stream output), so that each unit's reset tree starts beside the unit.
Every unit enters and leaves reset in the same cycle, three clk cycles after
the port changes. In test_mode these registers are bypassed too, and
test_mode must stay high for two clk cycles after the last change of rst_n,
so that both stages hold the port's value when it falls. The core reset reaches the tiles
as the bus reset bit, registered at every hop. No port accepts a transfer
while the logic behind it is in reset. The AXI valid outputs (m_axi_arvalid,
m_axis_tvalid, s_axil_bvalid and s_axil_rvalid) are also held low by their
own reset port through a gate outside test_mode, so each is 0 from the
first edge at which that reset is low, as the AXI reset rule asks of a
reset that is asserted asynchronously. Release stays synchronous, because
each unit's valid register is 0 until its synchronized reset lets it go.

What each reset does alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - rst_n
     - The core returns to idle: frame control, scheduler, request queue,
       brick cache, read master, assembler, streamers, collectors, stream
       output and every tile. A frame in progress is abandoned, none of its
       pixels is sent after release, and done is not set for it.
       m_axi_arvalid and m_axis_tvalid are 0 from the first clk edge at
       which rst_n is low, and m_axi_rready once the core is in reset.
       FRAME_CYCLES is cleared. The lite registers keep their values, and STATUS.busy reads
       0 unless a start is pending. A start held in the lite domain is taken
       when the core leaves reset.
   * - lite_rst_n
     - The AXI4-Lite slave and every lite register return to their reset
       values, so IRQ_ENABLE, the sticky bits, the view registers and the
       table read 0. A frame in progress continues with its shadow copy and
       completes. Its done event and any axi_error event not yet
       acknowledged are held by the core and set STATUS.done and
       STATUS.axi_error after release, and irq stays low because IRQ_ENABLE
       is 0. bvalid and rvalid are 0 from the first lite_clk edge at which
       lite_rst_n is low, and awready, wready and arready once the slave is
       in reset.

A reset that cuts a handshake between the clocks has one of two outcomes in
each case below, and STATUS shows which after release.

* rst_n during a start handshake. If the lite side still holds its request,
  the start is taken after release and the frame runs once (busy reads 1).
  Otherwise the frame was taken and is abandoned (busy reads 0).
* rst_n during a done handshake. If the lite side has acknowledged, done is
  set. Otherwise it is not. Every pixel of that frame was already accepted.
* lite_rst_n during a start handshake. If the core has taken the request,
  the frame runs (busy reads 1). Otherwise the request is lost and no frame
  runs (busy reads 0). The core takes a request in the first clk cycle after
  it is raised unless the core is in reset.
* lite_rst_n during a done or axi_error handshake. An event not yet
  acknowledged sets its STATUS bit after release. One already acknowledged
  is cleared by the reset like every other lite register.

9.3 Handshakes between clocks
-----------------------------

Events between the clocks use a four-phase handshake. The sender holds its
request until it sees the acknowledge. The receiver acts once on request
and not acknowledge, raises the acknowledge, and lowers it when the request
falls. Start goes from the lite side to the core and done from the core to
the lite side. When the core takes a start, it reads the lite registers
directly, as synchronous timed paths. Each event is acted on exactly once,
so a done pulse cannot be missed and a start cannot be seen twice.

9.4 Minimum reset lengths
-------------------------

rst_n must be low for at least 16 clk cycles, derived below.

===================================================================  ==========
Item                                                                 clk cycles
===================================================================  ==========
synchronizer, either edge can be taken one cycle late                2
column round trip, 2 x TILE_ROWS + 2, taken at four rows             10
lite side sees the core's request and acknowledge low, one lite_clk  2
total                                                                14
specified, with two cycles of margin                                 16
===================================================================  ==========

The reset bit reaches row r at r + 1 cycles after the top, while return
items move south one hop a cycle. The top stays in reset for the round trip,
so every item already on the chain meets a tile or a collector in reset and
is dropped.

lite_rst_n must be low for at least 8 lite_clk cycles (16 clk cycles),
derived below.

=========================================================  ===============
Item                                                       lite_clk cycles
=========================================================  ===============
synchronizer, either edge can be taken one cycle late      2
core lowers its start acknowledge after the request falls  1
total                                                      3
specified, the same 16 clk cycles as rst_n                 8
=========================================================  ===============

Both resets use the same length so that one reset generator in the SoC can
serve both.

9.5 Modes
---------

The modes are listed below. Full scan is stitched after placement, with 32
chains: eight through each column, running north through its tiles and back
in the north channel, and eight through the top.

=====  =======  =========  ========  =======================================================
Mode   scan_en  test_mode  clk       Behaviour
=====  =======  =========  ========  =======================================================
func   0        0          740.7 ps  normal operation
shift  1        1          10 ns     chains shift, clock gates open, resets follow the ports
=====  =======  =========  ========  =======================================================

In shift mode lite_clk follows clk at 100 MHz, since its gate is open.

10 Ports
========

The top ports are grouped by interface as listed below. Every port, width and
register is specified in the Deseronto-VRE interface, and the rules for the
SoC in the Deseronto-VRE integration notes.

=====================================  ==============================================  ========
Ports                                  Interface                                       Clock
=====================================  ==============================================  ========
clk, lite_clk_en                       clock and divider phase                         clk
rst_n, lite_rst_n                      resets                                          async
m_axi_ar*, m_axi_r*                    AXI4 read master, 256-bit data, 40-bit address  clk
m_axis_t*                              AXI4-Stream pixel output, 64-bit                clk
s_axil_*                               AXI4-Lite slave, 32-bit                         lite_clk
irq                                    frame done interrupt                            lite_clk
scan_en, test_mode, scan_in, scan_out  scan                                            clk
=====================================  ==============================================  ========

A tile has the bus and return groups on its south and north edges, the scan
groups with them, and clk at the middle of the south edge.

11 Throughput
=============

11.1 Requirement and workload
-----------------------------

A tile retires one sample a cycle while its rays' bricks are resident. The
requirement is an average of at least 0.5 composited samples per tile per
cycle on the sustained workload, met and measured at TILE_ROWS = 3, the
built size. The workload is a 128 x 128 x 128 test volume (section 12.2)
with cx = cy = cz = 64, r2 = 2500 and bias 96, a 32 x 32 image, an oblique
orthographic view along (0.6, 0.5, 0.62), a step and pixel spacing of half a
voxel, and THRESHOLD 4000. The test DRAM returns the first beat 100 cycles
after the address, then one beat a cycle, with up to 16 bursts outstanding.
The figure is the model's count of composited samples divided by
3 x TILE_ROWS x FRAME_CYCLES.

Software writes the view and table registers below (vectors with 12
fraction bits, in the order X, Y, Z).

=============  ==============================================================
Register       Value
=============  ==============================================================
ORIGIN         -48999, 44180, 2159
U              1311, -1573, 0
V              978, 815, -1604
STEP           1232, 1027, 1273
TABLE[0:3]     0x00000A28, 0x000A1835, 0x06142643, 0x091E3350
TABLE[4:7]     0x0C28415E, 0x0F324F6B, 0x123C5D79, 0x15466A86
TABLE[8:11]    0x18507894, 0x1B5A86A1, 0x1E6494AE, 0x216EA1BC
TABLE[12:15]   0x2478AFC9, 0x2782BDD7, 0x2A8CCBE4, 0x2D96D8F2
TABLE[16]      0x30A0E6FF
=============  ==============================================================

With these values the model composites 71,037 samples. The testbench's
workload run (simulator seed 1, RTL of commit c350e28) reads FRAME_CYCLES
14,805, or 0.533 samples per tile per cycle. The testbench's TILE_ROWS
parameter (3 by default, the size that the sign-off command runs) sets the
size of its vre_top instance. At four rows the same run reads FRAME_CYCLES
11,990, or 0.494, below the requirement, which is therefore not claimed at
four rows, and at two rows it reads 20,244, or 0.585. The testbench applies
the bar of 0.5 at three rows only.

11.2 Measured figures
---------------------

The figures below come from two runs of the workload on commit 198c475
with TILE_ROWS = 3. Run A is the testbench's own workload run, and its
output gives the frame cycles, the figure and the DRAM counts. Run B repeats
run A in the simulator with event counters bound to the brick path and the
tiles, and gives the remaining rows. Both runs give the same frame cycles
and burst count. The counters are not part of the testbench.

====================================================  ==========  ===
Quantity                                              Value       Run
====================================================  ==========  ===
rays, packets                                         1024, 128   A
composited samples (from the model)                   71,037      A
FRAME_CYCLES                                          15,063      A
samples per tile per cycle                            0.524       A
frame cycles allowed at 0.5 (71,037 / 4.5)            15,786      A
DRAM bursts (64 of them region table bursts)          623         A
most bursts open at once                              16          A
tile requests, for a waiting ray                      1,290       B
tile requests, look-ahead                             2,636       B
assemblies                                            1,891       B
BRICK deliveries to tiles                             2,973       B
EMPTY messages, and deliveries to tiles               805, 953    B
samples issued (composited plus squashed)             72,013      B
composited samples per BRICK delivered to a tile      23.9        A, B
pair reads                                            11,144      B
pair fills, from demand lookups                       54          B
pair fills, from neighbour prefetch                   505         B
pairs missing or still in flight at demand lookup     306         B
====================================================  ==========  ===

11.3 Derivation
---------------

At 0.5 samples per tile per cycle, nine tiles retire 4.5 samples a cycle.
At 23.9 composited samples for each brick delivered to a tile, they need
0.188 BRICK deliveries a cycle, and run A received 0.197 (2,973 in 15,063 cycles). The
assembler takes the nearest ready entry first, so tiles ahead of the others
wait and their requests merge, and each assembly served 1.57 tiles on
average. The cache therefore delivered 0.126 assemblies a cycle.

An assembly reads 5.89 pairs on average (4 or 8, fewer at the faces) and
brings 0.30 fills with it (559 fills over 1,891 assemblies), so it holds the
cache SRAMs for 6.19 cycles. At 0.126 assemblies a cycle the SRAMs are busy
in 78% of the frame's cycles, and their limit is about 0.16 assemblies a
cycle. The SRAM port is thus the next limit of the array, ahead of DRAM.

The frame read 623 bursts of 128 bytes, 79,744 bytes in 11.16 us, which is
7.1 GB/s, or 16.5% of the port's 43.2 GB/s (32 bytes at 1.35 GHz). A burst
takes 104 cycles from address to last beat, so 16 outstanding bursts
sustain about 27 GB/s. Of the 11,144 pairs that demand lookups needed, 306
(2.7%) were missing or still being filled, and 505 of the 559 fills came
from neighbour prefetch.

A ray looks 8 steps ahead, which it reaches 64 cycles later at one issue
slot in eight. A miss needs at least 104 cycles for its pair, plus the
assembly and four bus beats, which is longer than that warning. Misses must
therefore be fetched by the neighbour prefetch before a tile asks, and in
run A that held for all but 54 fills.

The testbench measures how the tiles spend their issue slots with the
issue-slot check of section 12.5. Its workload run at commit 61089f3 (RTL of
commit 3f4400a) counts the slots of every tile over the 15,243 cycles of
frame 0, 137,187 slots in all, which are listed below beside run B's split
of commit 198c475 (9 x 15,063 tile cycles).

=====================================  ======================  ===========
Issue slot                             Workload, 61089f3       Run B
=====================================  ======================  ===========
sample (squashed ones included)        52.5% (72,014, 977)     53.1% (976)
leap                                   6.6% (9,086 leaps over  6.7%
                                       72,427 steps)
bubble, the ray's brick not resident   31.4% (43,088)          31.5%
no active ray in the slot              9.5% (12,999)           8.7%
=====================================  ======================  ===========

Every one of the 81,100 slots in which an active ray had its brick or its
empty region resident issued a sample or a leap (100%), so a tile retires
one sample a cycle while its rays' bricks are resident. The bubbles are
all slots whose brick had not landed, so the throughput can rise only by
keeping more bricks resident.

11.4 Brick slots
----------------

The number of brick slots sets how far a tile can look ahead while it keeps
the bricks of its rays. The runs below are workload runs of commit 198c475
with BRICK_SLOTS changed in the package, and of commit 26eef68, which had
three slots and none of the other changes of commit 198c475.

=====================  ===========  ============  ===========
RTL                    BRICK_SLOTS  FRAME_CYCLES  Samples per
                                                  tile cycle
=====================  ===========  ============  ===========
commit 26eef68         3            33,454        0.236
commit 198c475         3            18,058        0.437
commit 198c475         4            15,855        0.498
commit 198c475         5            15,063        0.524
commit 26cee1d         5            15,211        0.519
commit aa71e0e         5            15,054        0.524
commit 54da3c1         5            15,243        0.518
commit 3f4400a         5            15,243        0.518
=====================  ===========  ============  ===========

The older RTL read 4,338 bursts in its frame against 621 to 623 for every
slot count of commit 198c475. Most of the gain therefore comes from the
changes other than the slot count, and the fourth and fifth slots add 14%
and 5%. Five slots are the smallest count that meets the requirement, with
4.8% of margin. The pipeline stages that closed timing in the tile and the
top cost 148 cycles, and at the RTL freeze (commit 26cee1d) the margin is
3.8%. The later change of the top's RTL for placed timing (commit aa71e0e)
issues each read two cycles later and gives 0.524, a margin of 4.9%. The
second change (commit 54da3c1) registers the slot records and the fill
notices at the assembler, so each reaches it a cycle later, and gives
0.518, a margin of 3.6%. The third change (commit 3f4400a, the RTL of top
run 13) keeps 15,243 cycles and 0.518 in the whole sign-off run at commit
a97a99e, with 605 DRAM bursts in the frame. The descriptor queue of one
entry for every tile (commit c350e28, section 4.3) gives 14,805 cycles and
0.533 with 603 bursts, because tiles no longer wait behind ray setup. The
workload run fails below 0.5.

11.5 Ray setup and table load
-----------------------------

Ray setup takes at most 40 cycles a packet. The array took a packet every
118 cycles in run A (15,063 cycles for 128 packets), so setup does not limit
it. Loading the region tables takes 64 bursts, the first beat after 100
cycles and then 256 beats at one every second cycle, so brick lookups wait
about 600 cycles at each start, about 4% of the frame.

11.6 Cell count
---------------

TILE_ROWS sets the size of the array, planned at 4 and accepted from 2 to
4. It is set to 3 from the counts below. At the first synthesis the top's
own logic, without the tiles, gave 98,000 to 112,000 cells, so three rows
came to about 315,000 cells against the planned 320,000, where four would
have given about 382,000. The counts of the tile are listed below.

==================  =================  =====================  ====================
Tile                Cells per tile     Array of nine and top  Source
==================  =================  =====================  ====================
three brick slots   about 22,500       about 315,000          first synthesis
five brick slots    27,568             365,704                synthesis at commit
                                                              3f4400a (top run 13)
==================  =================  =====================  ====================

The five-slot counts are those of the synthesis report of top run 13, with
the top's own logic at 117,592 cells, 34,816 of them registers. The tile's
count has not changed since tile run 3. After placement, the tree and
repair the tile holds 32,654 cells besides its taps (tile run 3) and the
top 150,249 besides fill, taps and tiles (top run 13), about 444,000 in
all against the planned 320,000. Two rows would have come nearer that
figure (about 346,000 with the top unchanged), but TILE_ROWS stays at 3,
as set at the first synthesis, and the throughput of section 11 is
measured with it. No function was taken out to meet the estimate.

12 Verification
===============

12.1 Reference model
--------------------

A Python reference model in model/ computes every pixel bit-exactly by the
rules of sections 6 and 7, including ray setup, empty-brick skipping and
voxels beyond the volume. Its generator writes the case folders in
tests/cases/, with the expected pixels, the region tables and the number of
composited samples (samples that reach the compositor and are composited,
leaving out leaps and squashed samples).

12.2 Test volume
----------------

The testbench and the model build each volume from the same integer formula,
with the parameters cx, cy, cz, r2 and bias of the frame.

::

   d2 = (x - cx) * (x - cx) + (y - cy) * (y - cy) + (z - cz) * (z - cz)
   voxel(x, y, z) = d2 < r2 ? (bias + ((x * 7 + y * 13 + z * 29) & 63)) & 255
                            : (x ^ y ^ z) & 15

The formula applies for 0 <= x < nx, and the same for y and z. In a pair
that is read, the testbench writes 0xFF into every byte that lies beyond the
volume, so that a design which fails to zero those voxels is caught. The
model takes them as 0.

12.3 Case files
---------------

Each case folder tests/cases/NAME/ holds the files listed below, read by the
testbench with $readmemh. Frames are numbered from 0.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
case.hex               word 0: number of frames
frameN.regs.hex        64 words of 32 bits, the register at byte address 4 * line
frameN.setup.hex       32 words of 32 bits, listed below
frameN.pixels.hex      width x height words of RGBA (R low), line y * width + x
frameN.region_min.hex  256 words of 128 bits, the region minimum SRAM image
frameN.region_max.hex  256 words of 128 bits, the region maximum SRAM image
=====================  ==========================================================

From the register file the testbench writes 0x10 to 0x74 (the RW registers
only) and the table at 0x80 to 0xC0. The region files are placed in the test
DRAM at REGION_MIN_ADDR and REGION_MAX_ADDR. The setup words are listed
below.

========  ============================================================
Word      Meaning
========  ============================================================
0 to 4    cx, cy, cz, r2, bias of the test volume
5         composited samples of the frame, from the model
6         E, the number of error pairs (at most 8)
7 to 14   linear indices (pz * NPY + py) * NPX + px of the error pairs
15        first-beat latency of the test DRAM in cycles (100 normally)
16        1 when the test DRAM runs the frame with no address or beat gaps
17 to 31  0
========  ============================================================

Every read of an error pair gets SLVERR on all four beats, and the model
takes its voxels as 0.

12.4 Testbench
--------------

The testbench is a self-checking SystemVerilog bench of the whole block,
written from this specification by an engineer other than the RTL's author.
It drives AXI4-Lite, models DRAM with the latency above, one beat a cycle,
16 bursts outstanding, in-order responses and injected errors, and gives the
AXI4-Stream sink chosen backpressure. It checks every pixel by its
coordinates, checks that each appears once, and ends with BENCH PASS. The
tile is tested where it stands. The workload run prints
FIGURE samples_per_tile_cycle, the composited samples of the case divided by
3 x TILE_ROWS x FRAME_CYCLES. The testbench's parameter TILE_ROWS (3 by
default) sizes its vre_top instance, and the workload run applies the bar
of 0.5 only at three rows (section 11.1). Each run has a watchdog. All twelve runs
together are meant to take under 40 seconds in the simulator; they took
35.1 s in the release 1.1 run, 42.5 s in the clean run at commit 949fac2
with the sign-off command's other items beside them, and 45 to 51 s on
the slower machine of the
clean runs at commits eec4679 and c23fc0c. In every run a monitor
fails m_axi_arvalid or m_axis_tvalid if it is not 0 at a clk edge that
samples rst_n low, and s_axil_bvalid or s_axil_rvalid likewise at a
lite_clk edge that samples lite_rst_n low. FRAME_CYCLES is read after every
start write and at a quarter, half and three quarters of the pixels of
every frame the bench waits on and before its last pixel, and must read 0
before the first completed frame and the previous frame's count after it.

The runs are listed below, selected with +test=NAME.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Content
     - Covers
   * - workload
     - the sustained workload, prints the throughput figure and the DRAM
       counts
     - throughput, R1, R10, power
   * - basic
     - reset values, byte strobes and a start write with its strobe off,
       then frames back to back: two 8 x 4 frames on a 32 x 32 x 32
       volume with axis-aligned views, one packet on a 32 x 32 x 64 volume,
       the same packet on nine tiles at once, a 16 x 2 frame of opaque
       entries, two packets whose rays start in eight bricks each,
       along +x and along -z, and an 8 x 2 frame whose second packet runs
       alone on one tile, with a bound on its first rear request
     - smoke, R4, scheduler, tile request order
   * - faces
     - 100 x 16 x 40 volume, views leaving through each far face, three
       frames
     - R5, S3
   * - sizes
     - a 256 x 4 x 16 volume whose 64 rays along +x press set 0 of bank
       5, with the test DRAM at a fixed latency, a 16 x 4 x 256 volume
       whose 32 rays along +z press four sets of the tag store,
       256 x 16 x 16, 16 x 256 x 16 and 16 x 16 x 256 volumes, the last
       with a ray count capped at 4095, and a 44 x 4 x 4 volume whose rays
       end on their first sample, six frames
     - R5, prefetch
   * - termination
     - threshold chosen from 1000 to 2000 for the most terminations at
       brick exits, DRAM latency 300, two frames
     - R2, R4
   * - stall
     - tready low for long stretches in mid-frame and at the last two
       pixels, with gaps in arready and in the read beats
     - R3, S1
   * - empty
     - mid-frame rewrite of the table and addresses and a start while busy,
       then the rewritten frame and a frame whose table is transparent
     - R4, R6
   * - errors
     - unmapped and read-only addresses, error responses on chosen pairs, a
       clean frame, then a frame in which every region burst fails
     - R5
   * - core_reset
     - rst_n while a region-table burst waits on arready, a full frame,
       then rst_n alone at minimum length in mid-traffic twice, the second
       time with a pixel waiting on tready and a start written during the
       reset, and an access in the first cycle after each, then a start
       held through a reset released in test_mode
     - R7
   * - lite_reset
     - lite_rst_n while a write response waits on bready, and again while
       a read response waits on rready, then alone at minimum length in
       mid-frame, access in the first cycle
     - section 9.2
   * - both_resets
     - both resets together at minimum length in mid-traffic, then a full
       frame
     - section 9.2
   * - handshakes
     - done in both phases of lite_clk_en, a core, lite or double reset in
       each of the eight clk cycles after a start write, and resets around
       the last pixel
     - R9, S2

In core_reset the test DRAM and the stream sink are reset with rst_n. In
handshakes, one start must give exactly one frame, and after each reset the
testbench reads STATUS.busy to learn which outcome of section 9.2 applies.
Netlist simulation from random start states and from all ones covers resets
from an arbitrary state. The R and S numbers are the findings of the
Deseronto-VRE design review.

The testbench also applies the rules below.

* In basic, the packet on nine tiles must finish within 1.5 times the
  cycles of the single packet, so a tile that is never used is caught.
* In errors, the frame whose region bursts all fail has a transparent
  TABLE[0], so every brick is empty, and its pixels are not checked.
* A frame in which every brick is empty must read no brick pair.
* When the step has one non-zero axis and every ray starts in the same
  non-empty brick, a pair of the next brick along that axis must be read,
  whether a ray reaches it or not (section 4.7).
* In a one-packet frame whose eight rays start in eight non-empty bricks,
  each with pairs that no other brick of the packet and no prefetch one step
  on from the five front-most shares, every one of the five front-most
  bricks (by the depth of section 3.4, ties to the lower ray) must have a
  pair read before any pair of the other three. The five requests reach the
  top before its region tables are loaded, while the other three wait for a
  free slot, which takes a delivery and the samples of a ray in its brick.

12.5 Issue-slot check
---------------------

The issue rule of section 3.2 is checked in every tile and in every cycle
by a second testbench top, vre_tb_issue_slots. It instantiates the
testbench unchanged, takes the same twelve runs, and reads the state of
each tile by hierarchical reference. The sign-off command fails a testbench
that reaches inside the design, and its netlist runs have none of these
names, so the check runs outside the command and never on a netlist.
``make check-issue-slots`` runs it in the simulator, one run after another,
as a project check of ``make signoff``. Its workload run must show that
every slot with an active ray and a resident brick issued.
tests/issue_slots.py builds the same testbench in Verilator, as the
sign-off command builds its own, for a run by hand.

The check keeps its own slot counter for each tile, cleared by the tile's
core reset, and judges every slot over three cycles. The counter selects a
ray in cycle n, the tile compares the ray's brick with the brick slots in
cycle n + 1, and the sample reaches the sampler in cycle n + 2. A slot is
not judged when a core reset or a FRAME message falls in cycle n or
n + 1. The outcome that each slot must have is listed below. A ray whose
brick is held with data and whose region is also covered by an EMPTY slot
may sample or leap. The first slot with any other outcome ends the run with
$error.

=================================================  ==============================
Ray in cycle n, slots in cycle n + 1               Outcome in cycle n + 2
=================================================  ==============================
not active                                         no sample and no advance
active, its brick in a landed slot with data       sample
active, its region in a landed slot marked empty   leap (an advance, no sample)
active, neither                                    bubble (no sample, no advance)
=================================================  ==============================

The signals read in each tile (vre_tile) are listed below.

=====================  ===================================================
Signal                 Meaning
=====================  ===================================================
rst                    core reset, from the bus stage
frame_clear            FRAME message on the column bus
ray_active             active flag of each ray
ray_brick              brick of each ray's position (p >> 14 on each axis)
slot_valid             slot reserved
slot_arrived           delivery landed in the slot
slot_empty             the slot holds an EMPTY brick
slot_brick             brick that the slot is reserved for
sample_valid           sample sent to the sampler
sample_ray             ray of that sample
u_rays.update_valid    ray record advanced, by a sample or a leap
u_rays.update_ray      ray of that advance
u_rays.advance_length  steps of the advance, for the leap count only
=====================  ===================================================

The workload run also prints the split of section 11.3 over all tiles,
counted in the cycles of frame 0 that FRAME_CYCLES counts (counting of
u_frame_control at the top), and the share of slots with an active ray and
a resident brick that issued. That share must be 100%. The run also fails
when fewer samples issue than the model composites, since a tile would then
go unwatched.

At commit 61089f3 all twelve runs pass with the check, in 34.1 s of runs in
Verilator and 39.0 s in the simulator, which compiles once for each run. The testbench
alone, as the sign-off command runs it, is unchanged. The check was seen to
fail on a copy of the RTL in the build folder, never committed, whose issue
stage also holds a sample while the compositor ends a ray (do_sample gated
by terminate_valid). The workload run stopped in both simulators at the
first such slot, with the line below.

::

   [1577.680 ns] CHECK FAIL issue: tile (row 1, column 1) ray 0 left a bubble with its brick resident

The same testbench top also checks the promise of section 4.3 that a tile
does not wait for ray setup, with vre_tb_descriptor_check. It counts the
packets and returned pixels of each tile from the scheduler's ports, as the
scheduler does, so a tile is free when it is idle or can take a second
descriptor. From the queue it reads only whether the head entry is complete
and how many entries are complete, so it does not depend on the queue's
depth. A free tile may wait two cycles (tile choice, then the column's
valid register) for a complete descriptor. A violation is a cycle in which
a free tile has waited longer while the descriptor at the head of the queue
is incomplete and the frame still has packets to send, after the first
fill. The first fill ends when the descriptors sent and the complete
entries together reach one for every tile and four more, and it stays
ended until the next start. Frame 0 of the workload run is judged. The
check fails if it has any violation, if that frame does not end, or if no
free tile was judged, and its result passes only on a count of 0 read from
the log. Every run prints its waits, split into first fills, frame tails
and waits behind ray setup. Longer waits with a complete head descriptor,
held by a brick or FRAME message on the column, are not violations.

``make check-issue-slots`` also runs the workload with the testbench at
TILE_ROWS 2 and 4 (parameter ROWS of the issue-slot top). There the check
applies as at three rows, and so does every check of the run except the
throughput bar. The results on the RTL of commit c350e28 are listed below.

========  ============  ===========  ============  ============  ===========
TILE_ROWS Free tile     Longest      Violating     FRAME_CYCLES  Samples per
          cycles judged wait         tile cycles                 tile cycle
========  ============  ===========  ============  ============  ===========
2         141           4 cycles     0             20,244        0.5848
3         188           9 cycles     0             14,805        0.5331
4         235           14 cycles    0             11,990        0.4937
========  ============  ===========  ============  ============  ===========

The check fails on the RTL of release 1.1, whose queue of four counted the
entries still in the dividers, with 27, 1,837 and 4,542 violating tile
cycles at two, three and four rows (record of the descriptor-wait check).

12.6 Coverage and mutants
-------------------------

The bench runs are also measured for line and branch coverage of the RTL and
against mutants, to the bars of the sign-off command. A mutant that survives
is answered with a better test, not an exclusion.

The leap lengths of section 3.2 are checked by time in the empty run. Its
frames 3 and 4 each follow a core reset and start a whole number of issue
counter periods after it, so the tiles' issue slots fall on the same cycles
in both. Every ray of a frame is the same and crosses only the one empty
region of a 16-voxel cube, so the last pixel of frame 4 must arrive exactly
8 cycles later than that of frame 3 for each issue slot more that the leap
table gives it. With 17 and 2050 samples the table gives 2 and 129 slots. A
tile that never leaps two steps, or leaps 8 steps at a count from 2048 to
2063, takes 130 slots in frame 4 and fails the check.

The draw of the top at commit 3f4400a is the one of commit 54da3c1, and
three of its former survivors are caught by the checks below.

* Mutant 4 of the top takes way 11 of bank 5, set 0 as replaceable while it
  is pinned or its fill is on its way. Frame 0 of the sizes run sends two
  rows of 32 rays along +x through a volume of 256 x 4 x 16 voxels. One row
  lies in the last z brick, whose bricks need pairs of pz 3 alone, and the
  other in z brick 1, and each ray starts about two bricks ahead of the one
  before. Set 0 of bank 5 then has 32 live pairs against 16 ways. The test
  DRAM runs this frame at its fixed latency of 100 cycles with no address or
  beat gaps (setup word 16), and the frame follows reset, so it runs the
  same under every seed. With the mutant, demand lookups take way 11 while
  it is pinned nine times in the frame. Two pairs are then read a second
  time while their first burst is outstanding, which section 6 of the
  Deseronto-VRE interface forbids, and five pixels are wrong. The run failed
  in the same way under seeds 1 to 8, and the frame also caught the mutant
  at every fixed latency tried from 40 to 600 cycles. The unchanged RTL
  passes every run under seeds 1 to 8.

  Note that the catch comes from the order of victims, not from a set that
  is full. No frame was found in which all 16 ways of a set are pinned or
  pending at once. With 16 bursts outstanding and miss queues of two
  entries, set 0 of bank 5 held at most 14 such ways in the frames tried,
  and 13 in this one.
  The former frame 0, now frame 1, caught the mutant only under seeds 1, 4
  and 6, through the address gaps.
* Mutant 7 of the top lets tile (row 0, column 1) give up slot 0 while ray 0
  samples it. Frame 7 of the basic run is 8 x 2 pixels, and its first packet
  misses whole, so its second packet runs alone on that tile, with ray 0 in
  the front-most of eight bricks and 15 samples in each. With THRESHOLD
  4095 no ray ends early, so a front slot is free only after its brick has
  arrived and its ray has issued every sample in it, one issue slot in
  eight. The arrival is bounded below by the first read of the brick's last
  pair plus the DRAM latency and four beats. No pair of a rear brick may be
  read before that bound. The mutant read one 61 cycles before it, and the
  unchanged RTL reads it 54 cycles after.
* Mutant 28 of the top never takes the core reset synchronizer's test_mode
  bypass. The core_reset run writes a start while rst_n is low, releases
  rst_n with test_mode high and lowers test_mode two cycles later, when
  both synchronizer stages hold the release. The core must stay out of
  reset and run the frame once. With the mutant the unit reset registers
  take the synchronizer's old low at the last test-mode edge, the core is
  reset again a cycle after it has taken the start, and the run stops with
  no port activity. Note that test_mode must stay high for these two
  cycles, because the unit reset registers take the synchronizer's output
  once it falls.

The draw of 30 was also run with this testbench under the simulator's
seeds 1 to 8. Each mutant ran first the run that caught it in the last
whole sign-off run, then the others until one failed. Every seed caught
26 of 30, with survivors 1, 10, 15 and 24 under each. The first run tried
caught each mutant again under every seed, except mutant 3, which the
faces run missed under seed 6 and the sizes run caught. The 20 mutants of
control logic were run in the same way, and every seed caught 16 of 20,
with survivors 90, 93, 94 and 103. The sign-off command, which runs seed 1,
gives the same counts on this testbench (26 of 30 and 16 of 20), with the
bench's twelve runs taking 31.5 s at the top and 34.1 s at the tile.

The survivors listed below change nothing at the ports that the
Deseronto-VRE interface specifies. Mutants 1 and 10 of the top change no
output at all. Mutants 15 and 24 of the top and the tile's five change
only when things happen inside the block, never the pixels, the reads or
any other specified outcome. Where this specification fixes the cycle of
an event, as the leap table or the slot bound above does, a timed check can
still catch such a mutant. It fixes no cycle that mutant 15 or 24 moves,
for the reasons given after the table, so no timed check is written for
them, and none has been written for the tile's five.

=====  ======  ==============================================  ==============================================================
Level  Number  Change                                          Why no run shows it
=====  ======  ==============================================  ==============================================================
tile   5       a ray inside an EMPTY slot's region counts as   The slots are checked again before a reservation, so no
               waiting, and that slot as free                  request leaves for a covered brick. The ray only holds back
                                                               other requests until it leaves the region, and an EMPTY slot
                                                               given up is asked for again and answered without a read.
tile   9       one ray counts as in flight while any sample    Its pixel leaves at most eight cycles late, when its own
               is at the table lookup                          issue slot leaves a gap in that stage.
tile   19      bit 5 of the least z of rays 2 and 3 stuck at   The rear corner can be lower, so fewer slots count as spare
               0 in the rear corner                            and look-ahead requests wait. The same bricks are asked for.
tile   105     ray 7 notes the look-ahead brick of every       The brick is 8 steps on from another active ray, which
               other ray that issues, not its own              samples it anyway, so only the time of a request changes.
tile   106     a pick is reserved although its ray ended in    One extra request for a brick of that ray, which lands in a
               the three cycles since                          slot that is free again at once. Pixels do not change.
top    1       z lower bound taken as zero at P0 = L - 2, not  The flag is read only for the lowest step with a negative
               at P0 = L, for a negative step                  step, where the numerator is P0 - L. At L - 2 it is negative
                                                               and sets the flag already. At L the divider gives quotient 0
                                                               and remainder 0, so the lowest step is 0 either way.
top    10      a divider stage reads the divisor copy of the   Every copy loads the same divisor in every cycle, so the two
               neighbouring group of stages                    copies are always equal. The sign-off command proved this on
                                                               the RTL of commit 26cee1d, but its proof does not finish on
                                                               later RTL, so the mutant counts as a survivor.
top    15      every EMPTY message also addresses the tile at  A tile drops a delivery that no slot waits for, and an EMPTY
               bit 2 of the destination mask (row 2, column    answer is the same whoever asked, so only a bus beat on
               0)                                              column 0 is added and a delivery can wait for it.
top    24      pixel FIFO 0 reports two free entries more      The FIFO fills to 16 entries at most and never overflows, as
               than it has                                     derived below. Only the cycle in which pixels reach it moves.
=====  ======  ==============================================  ==============================================================

* Mutant 15 adds one EMPTY beat on column 0, so a later delivery on that
  column can leave a cycle late. Only a latest cycle for a delivery could
  catch that, and this specification gives none. The order between a
  waiting descriptor and a waiting delivery is free (section 4.9), and the
  request queue, the lookup and the assembler are specified by order and
  priority only (sections 4.4 to 4.8).
* Mutant 24 raises the stop bit of column 0 two entries later. The stop
  level of section 8.5 is a number of free entries inside the top, which
  no port shows. A pixel's cycle at the stream port follows from when each
  tile inserts it, and section 3.5 and section 6 of the Deseronto-VRE
  interface leave the order between tiles and between columns free.
  Section 8.5 gives only an upper bound on the entries, that a FIFO never
  overflows, which holds with the mutant as derived next.

The stop margin of section 8.5 allows for a tile that inserts a pixel in
every cycle, but a tile never inserts one in the cycle after it has sent
one. After a column's stop bit rises, a round trip therefore brings at most
7 more pixels, not 8, and a FIFO peaks at 14 entries. Mutant 24 raises the
stop bit two entries later, so FIFO 0 can reach 16 entries but loses no
pixel. The stall run aims at that peak. Its second frame holds tready low
until every tile holds finished pixels, then takes single pixels 8 cycles
apart, so that each pixel taken from a FIFO at its threshold lets the stop
bit fall while the whole column can send. In that frame, on a copy of the
RTL with the mutant, FIFOs 1 and 2 reached 14 entries and FIFO 0 reached 15,
with every pixel arriving once. A copy whose FIFO 0 margin is three entries
short was not caught, so the run does not bring the peak about in every
column.

12.7 Project checks
-------------------

The checks below are the project's own scripts, for targets that the
sign-off command does not measure. Each fails when its target is missed.

================  ============================================================
Check             Target
================  ============================================================
scan shift        a pattern shifted through each of the 32 chains in shift mode
issue slots       every resident slot issues; no free tile waits behind ray
                  setup at TILE_ROWS 2, 3 and 4 (section 12.5)
four-state reset  no valid, ready, last or irq output is unknown after reset
flat timing       setup and hold across tile and top, slow and fast corners
clock insertion   at most 650 ps from the clk pin to every flop and SRAM
clock skew        at most 120 ps across the array
hold buffers      under 7% of cell area
SLVT share        at most 32% of cells
floorplan         utilization, channels, tile aspect, pin sides, macro orientation,
                  chains and routing layers
================  ============================================================
