Blit engine specification
=========================

The blit engine composes overlay layers into a compressed framebuffer. Each of
its two slice pipes reads a compressed slice of the destination surface,
decodes one group of three pixels per cycle, combines each pixel with the
matching pixel of an RGBA span, and encodes the result again at exactly 8 bits
per pixel. With both pipes the block moves 6 pixels per cycle, at 1.0 GHz in
its first speed grade and at 1.2 GHz in its second (section "Speed grades").
The sustained rate is counted over a job's admitted span beats, from the first
to the last, with every source valid and the output ready; its target is
5,970 pixels per 1,000 cycles, 99.5% of 6 a cycle. The
block also carries the fabric's 288-bit read-return bus from its north edge to
its south edge through two register stages, and it is configured over the
chip's register ring.

The block is one flat macro, ``blit_engine``. The parameter ``PIPES`` is 2.
A derivative macro with pipe 0 alone, ``blit_engine_1p``, is built from the
same sources with ``PIPES`` = 1 for a chip that needs half the pixel rate
(section "One-pipe derivative"). Ports and registers are given in
:doc:`interface`.

Surface format
--------------

A surface is cut into tile columns of W pixels and tile rows of H lines. One W
and one H hold for a whole job. Three adjacent tile columns form a slice, and
a job codes one slice per enabled pipe over R tile rows. Each tile of each
column is coded on its own, so prediction and rate control restart at the top
of every tile.

A job's geometry is legal when all of these hold. Any other geometry sets the
geometry error and the job does not start.

========================  ==========================================
Quantity                  Rule
========================  ==========================================
W                         24 to 128
H                         1 to 255
W x H                     a multiple of 16
G = ceil(W x H / 3)       at least N = 17 groups in each tile column
R                         1 to 4095
pipe enables              at least one pipe, and pipe 0 alone in the
                          one-pipe derivative
========================  ==========================================

A 3,840 x 3,840 surface is 30 columns of 128 pixels, so 10 slices, for
example with H = 8 and R = 480.

Pixels and groups
~~~~~~~~~~~~~~~~~

The pixels of a tile column are numbered i = y x W + x in raster order. A
group holds pixels 3g, 3g + 1 and 3g + 2, so a group can run across a line
end. Only the last group of a tile column can be short. Its missing pixels are
filled by repeating its last real pixel before the encoder, and they are coded
like real pixels. The decoder produces them too, and they are discarded.

The drain of a group is 8 bits for each real pixel: 24 for a full group, 8 or
16 for a short last group.

Word lengths
~~~~~~~~~~~~

Every word length follows the format-propagation rules of *Fixed-point
refinement of digital signal processing systems*, section 2.2: a sum or
difference takes one more integer bit than its wider operand unless its range
is known to be smaller, and a product takes the sum of its operands' widths.
All values are integers (no fractional bits).

============================  =======  ==================  =================
Value                         Bits     Range               Format
============================  =======  ==================  =================
R, G, B, A                    8        0 to 255            unsigned
Y                             8        0 to 255            unsigned
Co, Cg                        9        -256 to 255         two's complement
a + b - c (Y)                 10       -255 to 510         two's complement
a + b - c (Co, Cg)            11       -766 to 765         two's complement
prediction P (Y)              8        0 to 255            unsigned
prediction P (Co, Cg)         9        -256 to 255         two's complement
residual x - P (Y)            9        -255 to 255         two's complement
residual x - P (Co, Cg)       10       -511 to 511         two's complement
rounded residual (Y)          9        as its shift gives  two's complement
quantized residual q          size     see below           two's complement
P + (q << s) (Y)              10       before saturation   two's complement
P + (q << s) (Co, Cg)         11       before saturation   two's complement
inverse transform t           10       -127 to 383         two's complement
inverse G, B, R               11       before the clamp    two's complement
blend sum x                   16       0 to 65,025         unsigned
fullness F                    8        0 to 192            unsigned
effective fullness F_eff      9        0 to 379            unsigned
group code length             7        3 to 111            unsigned
============================  =======  ==================  =================

Colour transform
~~~~~~~~~~~~~~~~

The encoder converts RGB888 to YCoCg-R. Shifts are arithmetic, which is the
truncation of section 2.3 of the same reference::

    Co = R - B
    t  = B + (Co >>> 1)
    Cg = G - t
    Y  = t + (Cg >>> 1)

The decoder inverts it and then clamps each colour to 0 to 255, because
reconstructed Y, Co and Cg that are each in range can still give a colour
outside it::

    t = Y - (Cg >>> 1)
    G = clamp(Cg + t)
    B = clamp(t - (Co >>> 1))
    R = clamp(B_unclamped + Co)

For example Y = 255, Co = 0, Cg = 6 gives t = 252, G = 258 and R = B = 252,
and the clamp makes G = 255. Without it, G would wrap to 2.

Prediction
~~~~~~~~~~

Each pixel and component is predicted by the median of a, b and a + b - c.
Here a is the last reconstructed pixel of the previous group of the same
column, b the reconstructed pixel above (i - W) and c the one above and to the
left (i - W - 1). All three pixels of a group use the same a.

=========================================  ==================================
Pixel                                      Prediction
=========================================  ==================================
first group of a tile                      mid-grey: Y = 128, Co = 0, Cg = 0
other pixels on the tile's first line      a
start of a line below the first (x = 0)    b
every other pixel                          median(a, b, a + b - c)
=========================================  ==================================

The median always lies between a and b, so the prediction needs no
saturation.

Quantization
~~~~~~~~~~~~

A group has one quantization parameter QP from 0 to 7. The QP gives a shift s
and a size cap for each component.

====  =========  ===========  =========  ===========  ===========
QP    s (Y)      s (Co, Cg)   cap (Y)    cap (Co,Cg)  MAXBITS
====  =========  ===========  =========  ===========  ===========
0     0          0            9          10           111
1     1          1            8          9            102
2     2          2            7          8            93
3     3          3            6          7            84
4     4          4            5          6            75
5     5          5            4          5            66
6     6          6            3          4            57
7     n/a        n/a          0          0            12
====  =========  ===========  =========  ===========  ===========

The residual r = x - P is rounded by the conventional rounding of *Fixed-point
refinement of digital signal processing systems*, section 2.3, and then
saturated to the cap's two's-complement range as in section 2.4::

    q  = sat_cap((r + 2^(s-1)) >>> s)     for s > 0
    q  = sat_cap(r)                       for s = 0
    x' = sat_range(P + (q << s))

A cap of c bits holds -2^(c-1) to 2^(c-1) - 1, and a cap of 0 holds only 0.
At QP 7 every residual is 0 and x' = P. The reconstructed value x' saturates
to 0 to 255 for Y and to -256 to 255 for Co and Cg. MAXBITS is the longest
group code at that QP: 3 x 8 + 3 x cap(Y) + 6 x cap(Co, Cg), or 12 at QP 7.

Residual code
~~~~~~~~~~~~~

The size of a component in a group is the smallest n that holds all three of
its quantized residuals in n-bit two's complement, and 0 when all three are
zero. Size is coded against the size of the same component in the previous
group of the column, which is 0 at the start of every tile. The prefix is
the first match in this table, read from the top.

================  =================  ======
Condition         Prefix bits        Length
================  =================  ======
same size         0                  1
one larger        1 0                2
one smaller       1 1 0              3
size 0            1 1 1 0            4
any other size    1 1 1 1 n0 n1 n2   8
                  n3
================  =================  ======

The four bits n0 to n3 give the size, least significant bit first. A
component's code is its prefix and then its three residuals, for pixels 0, 1
and 2 of the group, each in size bits. The group code is the Y code, then the
Co code, then the Cg code. The longest group code is 111 bits, so MAXGROUP is
112.

Every field goes into the stream least significant bit first, and the prefix
bits go in the order shown. A column's stream fills 128-bit words from bit 0
upwards.

Rate control
~~~~~~~~~~~~

Each tile column keeps a buffer model with fullness F, which starts at 0. A
group of code length L and drain D moves it to::

    F' = max(F + L - D, 0)

When F + L - D is negative, the encoder appends D - F - L zero bits after the
group code (the padding), so the group takes C = L + max(D - F - L, 0) bits of
the stream. The decoder computes the same padding from its own mirror of F
and skips it.

The QP of each group is set from F before the group and from the number of
groups r that remain in the tile column, the group itself included::

    r <= 2:  QP = 7
    r >= 3:  F_eff = F + max(0, 211 - 12 r)
             QP = the lowest q with F_eff <= T[q], else 7

with the threshold table T = 105, 114, 123, 132, 141, 150, 159 for QP 0 to 6.
Each threshold is FMAX + 24 - MAXBITS(q) with FMAX = 192, so a group coded at
that QP can never take F above the limit. Over the last N = 17 groups of a
tile column the limit falls by 12 bits a group, to 12 r - 19 after the group
with r remaining, so F is at most 17 before the second-to-last group. The
last two groups are coded at QP 7. The second-to-last takes at most 12 bits,
so F is at most 5 before the last group, and the last group has all sizes 0
and takes exactly 3 bits against a drain of at least 8. F therefore ends at 0
after padding, and every tile column codes to exactly W x H x 8 bits, which
is W x H / 16 words.

Because F_eff is at least 163 when r <= 4, the last four groups of every
tile column are in fact coded at QP 7, and the rule for r <= 2 is a bound that
the thresholds already meet.

The bound holds for a one-pixel last group (W = 128 and H = 8, 32 or 128
leave one), whose 3-bit code stays under its drain of 8.

Stream multiplexing
~~~~~~~~~~~~~~~~~~~

The three columns of a slice share one stream of 128-bit words, and every word
belongs to one column. Words are stored in the order in which the decoder asks
for them. The order is defined on the sequence of groups (column 0 group 0,
column 1 group 0, column 2 group 0, column 0 group 1 and so on), never on
cycles. Before each group, the decoder asks for the next word of that group's
column when the column holds fewer than MAXGROUP bits and its tile column
still has words left. A column then holds at most 239 bits. The encoder runs
the same rule on its own group lengths C to choose its output order. Because
every tile column ends with F = 0, every tile column ends with no bits held,
and the next tile row starts clean.

Slice pipe
----------

A pipe takes its three columns in turn, one group per admitted slot. A bubble
holds the rotation, so the column that missed its slot takes the next admitted
one, and a column's groups are never less than three cycles apart. Both codecs
close two loops on that rotation. The last reconstructed pixel of a group
becomes the column's next a, and the code length of a group sets the column's
next QP and, in the decoder, moves its aligner window. Each loop has three
register stages, and its state is kept for each column in registers written
only in that column's slot.

The two pipes run in lock step. The slot sequencer admits a slot to every
active pipe when the span beat is valid, when the decoder of each active pipe
holds the bits for the group (MAXGROUP bits, or all that remain of the tile
column), and when each output buffer has room. Otherwise it inserts a bubble
in all of them. Nothing stalls after admission.

Combiner
~~~~~~~~

The operation register selects a raster op or the blend. A raster op with code
OP (4 bits) computes every bit of R, G and B as OP[2 s + d], where s is the
span bit and d the decoded bit. So OP = 0xC copies the span, 0xA keeps the
destination, 0x6 is exclusive or and 0x0 clears. The blend computes each of R,
G and B as::

    x   = s x a + d x (255 - a)
    out = (x + 128 + ((x + 128) >> 8)) >> 8

which equals x / 255 rounded to the nearest integer, exactly, for every s, d
and a. A span pixel whose four strobes are all low leaves the decoded pixel
unchanged, whatever the operation. A span pixel with at least one strobe high
is combined in full.

Memories
~~~~~~~~

Each pipe has five two-port register files. The decoder and encoder line stores
each pair two 128 x 64 macros as one 128-bit entry, which holds four
reconstructed pixels of 26 bits (Y, Co, Cg). The line store is a first-in
first-out delay of exactly W pixels for each column, with a circular region of
42 entries for each column. The output buffer is one 64 x 64 macro holding
three column queues of 64-bit halves of output words, 10 words a column.

Buffer sizes
~~~~~~~~~~~~

The input FIFO of each pipe must hold the lead of one pipe's demand over the
other's. A pipe's decoder has asked for exactly the bits its columns have
drained, plus their fullness and the bits they hold. Both pipes drain the same
bits at every slot, so one pipe's demand leads the other's by at most (192 +
239) / 128 bits a column, which is 3 whole words a column and 9 words for the
slice. With the strict alternation of the port, the leading pipe's FIFO holds
that lead plus the word in flight at the port and the words that wait for the
aligners' fetch. The plan's bound of 3 x (2 x FMAX + 2 x 240) / 128 = 20.25
words counts the full swing of both pipes, and the FIFO keeps the planned 24
words, which covers either bound. The reference model's lock-step drift model
completes the drift case with any depth of 6 words or more. With one pipe
there is no lead, and section "One-pipe derivative" derives its depth.

The output buffer reserves room for every group in flight at 111 bits. Three
columns that restart at F = 0 can code 984 bits in 9 slots while the 64-bit
write port of the macro takes 576, so a staging queue of seven words (896 bits)
in flops sits ahead of the macro. Its slots are kept in order for each
column, so a column whose macro queue is full never blocks the others.

Interfaces
----------

The compressed input port carries both pipes' streams. The source sends the
words of each slice stream in that stream's demand order. While both pipes
have words left in the job, it alternates strictly between them, word by word,
and it waits for the stream whose turn it is, even when the other stream has
a word ready. With both pipes enabled, the first word of a job belongs to
pipe 0. This keeps the lead of one pipe inside the FIFO depth derived above.

A job is started over the register ring, and software learns its end from
STATUS done and its faults from ERROR. Done is set when the core reports the
job complete and cleared by every start that finds the block idle, whether
the start is accepted or refused. A start refused because an error bit is set
sets an error bit of its own (ERROR bit 5, start refused), so a refused start
never leaves the done of the last job standing. These two rules are new in
release 1.4, whose ID reads 0x424C5402. Its low byte is the revision of the
register map, which was 0x01 up to release 1.3. :doc:`interface` gives the
start rules and the outcome of every request that can meet another on one
ring edge.

Output signatures
-----------------

From release 1.2 each pipe keeps a signature of the words it sends, so that
bring-up and field diagnostics can check a job's output without reading the
framebuffer back. The signature is the CRC-32 of zlib and Ethernet
(polynomial 0x04C11DB7, reflected in and out, initial value all ones, final
complement) over the bytes of the pipe's output words, in the order the words
leave on ``cout``. Each word gives its 16 bytes with ``tdata[7:0]`` first, and
``cout_tdest`` bit 2 names the pipe. A pipe with no word in the job, such as a
disabled pipe, has the signature of no bytes, which is 0.

In the core, one update network folds a whole word into the CRC register of
the pipe that ``cout_tdest`` names, in the cycle in which the word leaves
(``cout_tvalid`` and ``cout_tready`` high). It takes its input from the
output port register, so the signature follows the port exactly, whatever the
arbiter's order. The start pulse of a job sets both registers to all ones.
They then hold still from the end of the job, which comes after the last word
has left, until the next start.

The ring keeps a copy of both signatures, SIGNATURE0 and SIGNATURE1, which it
loads when it sees the core's acknowledge of the job it requested, on the
same edge on which it lowers the request. The copy is therefore held data
qualified by the job handshake: the core's value is stable from its
acknowledge until the next start, and the ring cannot request that start
before its copy is taken. The copy is taken only in the ring's request phase, so a job that the ring
counts as aborted or withdrawn leaves it unchanged. That includes a job whose
words have all left when a core reset reaches the ring before the
acknowledge does: the ring then reports an abort, with done low and the
start-during-reset error set. A ring reset clears the copy, and a core reset
does not touch it.

Release 1.2 adds the signatures to the routed layout of release 1.1 as an
ECO, so the RTL of release 1.1 stays as it was and the change is kept as a
patch (see the README).

Clocks, resets and modes
------------------------

The core clock ``clk`` runs at 1.0 ns in the 1.0 GHz grade and at 0.832 ns in
the 1.2 GHz grade, and the ring clock ``ring_clk`` at 5.0 ns, asynchronous to
it. In the scan shift mode ``shift``, ``scan_en`` is high
and both clocks run at 10 ns.

Each reset is asserted asynchronously into its own synchronizer, which releases
it on its clock. Two further register stages without reset follow it, and only
their output drives the synchronous resets and the forced clock-gate enables,
so the assertion of a reset is also synchronous and timed. Every gate enable
is forced on while its domain's reset is asserted, so gated flops see it.

A core reset alone stops the pipes, empties every FIFO and queue, lowers
``span_tready``, ``cin_tready`` and ``cout_tvalid``, and aborts any job. The
ring then reports the core as in reset, and if a job was running it withdraws
the start and sets the error bit for a start during core reset. With no job
the core reset leaves done and ERROR as they were. After the core reset ends,
the core ignores the start request until it has seen it low, so a request
from before the reset can never start a job. The ring judges a start as out
of core reset from the first ring cycle in which STATUS bit 2 reads 0. The
pass-through stages have no reset and keep flowing.

A ring reset alone clears the ring registers, done and every error bit
included. ID is a constant and is not reset. Words addressed to this node are
dropped during the reset, and all others are forwarded with their hop count
decremented. A running job completes on the configuration the core captured
at start, and its completion is not reported. Software must apply a core
reset before the next start, because the ring keeps no record of that job and
could take its acknowledge for that of the next one.

Speed grades
------------

One layout serves two speed grades with the same pins, supply pins and
outline, so either fits the same slot. The 1.0 GHz grade runs ``clk`` at
1.0 ns and the 1.2 GHz grade at 0.832 ns, which a 1 ps simulation step draws
exactly. The grade is not visible to software, and ID reads 0x424C5402 in
both. Each grade is signed off at its own period, with its own timing, its
own workload simulation and its own power. The layout is built for the
faster grade.

Budgets at 0.832 ns
~~~~~~~~~~~~~~~~~~~

The port budgets are the same in nanoseconds in both grades, because the
fabric and the mixer sit as far away as before. Each budget counts from the
mean clock arrival at the registers, and a port register may sit at most 5%
of the period (41.6 ps) from that mean, so useful skew at a port register can
buy about 10 ps at most. What a budget leaves inside the block is the period
less the budget and the 30 ps setup uncertainty, before the capturing flop's
setup time (about 20 ps):

================================  ========  =============  =============
Interface                         Budget    Inside, 1.0    Inside, 0.832
================================  ========  =============  =============
span stream in                    400 ps    570 ps         402 ps
compressed in, ``cout_tready``    450 ps    520 ps         352 ps
read-return in and out            500 ps    470 ps         302 ps
ring ports (``ring_clk``)         2000 ps   2850 ps        2850 ps
================================  ========  =============  =============

Every ``set_max_delay`` (the resets and both crossing directions) is 800 ps
in both grades, which is inside one core period of either.

Measured start and plan
~~~~~~~~~~~~~~~~~~~~~~~

The layout of release 1.4's RTL, built by the release 1.3 flow with only the
period changed, misses 0.832 ns after placement by 70 ps at one endpoint and
by 40 ps on 22 span-input endpoints (ideal clocks, estimated wires):

==============================================  ==========  ===========
Group after placement                           Worst       Failing
==============================================  ==========  ===========
output buffer room (pipe 0)                     -70.1 ps    1
span admission to the decoders' ``round_bias``  -40.0 ps    22
encoder loop, stage 3                           -18.5 ps    2
encoder loop, stages 1 and 2                    +12.8 ps    0
decoder reconstruction loop                     above +60   0
combiner (blend mix)                            +27.5 ps    0
read-return pass-through                        above +60   0
==============================================  ==========  ===========

The flow's own repair after the clock tree and on the global route closes
every one of these without an RTL change. On that first routed layout the
sign-off timing at SS gives +8.9 ps of setup (``span_tvalid`` into the
sequencer's ``span_tready`` register), the blend mix of pipe 1 next at
+9.7 ps and the output buffer room at +11.2 ps. Its least hold, +8.7 ps at
FF, is an internal path, which needs only to be 0 or more. Each candidate of
the plan was judged against these sign-off paths and dropped:

- A skid buffer at the span input would add a cycle of latency for a path
  with +8.9 ps, so it is not built.
- A blend stage would add a combiner cycle for the +9.7 ps path, so it is
  not built.
- No loop stage is among the sign-off's fifteen worst paths, so no loop
  logic moves. The breakdown of the final layout gives the encoder loop's
  stage 1 at +9.6 ps and stage 3 at +16.3 ps and the decoders at +3.9 ps or
  more (the project's own timing of the sign-off parasitics, which reads a
  few picoseconds below the sign-off timing).
- SLVT stays where repair puts it. The first routed layout holds 8.3% SLVT
  cells and the final one 7.2% by the own check, well inside the 32% share.

The pass-through keeps its two cycles, and the read-return inputs keep their
first stage where it stands. In the final layout their setup is +18.0 ps at
SS and their hold +13.2 ps at FF, so the window has room on both sides and no
hold buffer needs to come out for setup.

A port register may sit up to 41.6 ps from the mean arrival, so the least
time inside the block is the typical figure of the budget table less 41.6 ps
and the setup time, for example 302 - 41.6 - 20, about 240 ps, for a
read-return input. The few registers that sit that early are the ones whose
paths the sign-off report lists first. Every ``set_max_delay`` starts at a
reset port or crosses between ``clk`` and ``ring_clk``, so none of them
replaces a same-clock cycle check.

The grid needs one change for the faster grade. Release 1.4's worst static
drop, 2.588% on VSS among the read-return input buffers in the top rows,
scales with frequency to about 3.1%, and every point above 2.50% at 1.0 GHz
would pass 3% at 1.2 GHz. The regular M6 straps end 4 um below the core's
top edge, so the top rows' current runs up the thin M5 straps. One more M6
strap pair lies over the top rows, below the M9 supply pins and inside the
core, so it crosses no signal pin.

Full-load power of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade's full-load standard-cell power at TT, ``clk`` at 0.832 ns,
is at most 76.8 mW. The limit is release 1.4's full load at 1.0 GHz,
58.173 mW (run record *Final sign-off of release 1.4*), scaled by the grade's
clock ratio of 1.2, with 10% added as for the derivative: 58.173 x 1.2 x 1.1
= 76.8 mW. The own check ``power_ratio`` judges it at that period and corner
alone, and the 1.0 GHz grade reports its full load with no limit.

One-pipe derivative
-------------------

A second chip needs half the pixel rate of this block. For it we harden a
derivative macro, ``blit_engine_1p``, from the same sources with ``PIPES``
set to 1. It has slice pipe 0 alone with its decoder pair, encoder pair and output
buffer (four 128x64 and one 64x64 register file), and it moves 3 pixels per
cycle at 1.0 GHz under the constraints of the 1.0 GHz grade. Its function is
release 1.5's. It has an outline, pins, floorplan, power grid, clock tree,
scan chains and sign-off configuration of its own
(``signoff/blit_engine_1p.toml``). The
two-pipe block stays as released, so at ``PIPES`` = 2 the sources must
synthesize to release 1.5's netlist, and release 1.5's layout must rebuild to
the same GDS.

The top ``blit_engine_1p`` holds one instance, ``blit_engine #(.PIPES(1))
u_engine``, and no logic of its own. Every instance and net of the
derivative's flat netlist therefore carries the prefix ``u_engine.`` (for
example ``u_engine.u_ring_regs.start_request``). Its clocks, resets and modes
are those of the 1.0 GHz grade: ``clk`` at 1.0 ns and ``ring_clk`` at 5.0 ns
in ``func``, and both clocks at 10 ns in ``shift``. Its constraints are the
two-pipe block's files with the core period at 1,000 ps.

Interface and registers
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's ports are the two-pipe block's except for the span port,
which carries one group a beat. The compressed streams and the read-return
bus keep their widths, because they are the chip's. :doc:`interface` gives
the differences in full.

==========================  =======================  =======================
Item                        ``blit_engine``          ``blit_engine_1p``
==========================  =======================  =======================
``span_tdata``              192 bits, two groups     96 bits, pipe 0's group
``span_tstrb``              24 bits                  12 bits
PIPES bits 1:0              pipe enables             stored as written, bit 1
                                                     refuses a start
PIPES bit 2 (ONE_PIPE)      reads 0                  reads 1
ID                          0x424C5402               0x424C5402
SIGNATURE1                  pipe 1's signature       reads 0
Register files              10                       5
==========================  =======================  =======================

ID stays 0x424C5402 because its low byte is the revision of the register
map (section "Interfaces"), and a driver of release 1.4 or 1.5 chooses its
map from that byte. A new revision would make such a driver refuse a block
whose map it can drive, and a revision that coded the pipe count would be
read wrongly by any later driver. PIPES bit 2 read 0 in every earlier
release, so the read-only ONE_PIPE bit tells software that only pipe 0 exists
without a new map. Writes to it are ignored.

Requests for the absent pipe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes only bit 0 of the pipe enables when ``PIPES`` is 1. Left at
that, a start with PIPES = 0b10 would run an empty job to done and leave
``cin_tready`` low under pipe 1's words, which then block the port, and a
start with 0b11 would run pipe 0 and drop pipe 1's words with a tag error.
The ring registers therefore refuse every start with PIPES bit 1 set, in the
same check and with the same error as an illegal geometry.

==================================================  ==============================
Request in ``blit_engine_1p``                       Outcome
==================================================  ==============================
write of 0b10 or 0b11 to PIPES                      stored and read back as
                                                    written, no error
start with PIPES = 0b10 or 0b11 on an idle block    refused, geometry error
                                                    (ERROR bit 2), done cleared
start with PIPES = 0b00                             refused with the geometry
                                                    error, as in ``blit_engine``
``cin`` word with ``tdest`` bit 2 set while a job   accepted and dropped, tag
runs                                                error (ERROR bit 0)
``cin`` word with ``tdest`` bit 2 set and no job    not accepted, ``cin_tready``
                                                    stays low
read of SIGNATURE1                                  0
==================================================  ==============================

A refused start takes the geometry's place in the order of the start rules
(:doc:`interface`, section "Starting a job"). The router treats a word that
names pipe 1 exactly as the two-pipe block treats a word for a disabled pipe,
so pipe 0's words before and after it go on and the job completes with the
tag error set. The signature unit folds only pipe 0's words, and the core's
half for pipe 1 is tied to 0, so SIGNATURE1 reads 0 after every job and
after a ring reset.

Input FIFO depth
~~~~~~~~~~~~~~~~

The rule of section "Buffer sizes" makes the FIFO hold the lead of one pipe's
demand over the other's, plus the words in flight at the port and the words
that wait for the aligners' fetch. With one pipe there is no lead, and the
port serves that pipe alone at up to one word a cycle. The other two terms
come from the two room checks of the RTL:

- The router forwards its head word only when the FIFO's registered free
  count exceeds the writes it counts in flight, the one under way and the
  one before it. The registered count already shows the one before it, so
  in steady flow the router needs 3 free entries.
- A column is ready only when the FIFO, with this cycle's write and pop,
  holds more words than the slots that pop before the slot that the
  readiness admits (the slot admitted now and, in the readiness that the
  sequencer reads while it can admit a slot, that slot as well). Readiness
  is registered and a slot pops its word one cycle after admission, so the
  decoder reserves 3 words.

A group takes at most one word, so the hardest demand is one word in every
slot. The FIFO then settles with 3 words held and 3 entries free, so a depth
of 0 + 3 + 3 = 6 words admits a slot in every cycle, and at 5 words one of
the two checks fails in steady flow and slots stall. Long runs of such
demand come from a tile start, where every column's fullness and held bits
rise from 0 towards 192 and 239 bits, which is (192 + 239) / 128 = 3.4 words
a column above the drain. The port keeps up with that run word for word, so
it adds nothing to the depth. On average a slot takes 24 bits, 3/16 of a
word, so the FIFO is full again long before the next tile starts. With a
single pipe the reference model's drift model has no second stream to fall
behind, and it completes at any depth.

The depth is therefore 6 words with one pipe and stays 24 with two, set by
``PIPES`` so that the two-pipe netlist does not change. The count, the free
count and the pointers keep their 5 bits. The 18 entries that go take 2,358
flops (131 bits each) off the derivative. The workload run's throughput goal
checks the depth.

Size and outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planned size is 45,000 cells until the layout flow's synthesis of the
derivative sets it. The one-pipe build of :doc:`verification` (section
"One-pipe build") gave 44,526 cells against 84,907 for two pipes, and the
layout flow gives the two-pipe block 88,688 (section "RTL freeze"), so its
synthesis of the derivative should come near 44,526 x 88,688 / 84,907 =
46,509 cells.

The outline follows the rule of section "Size and outline". Flops count at
the size of the scan flop that replaces them, and the five register files add
1,358 um2, half of the ten files' 2,715 um2. The cells and register files fill
53% of the core at the start. The die is 1.2 times as wide as it is tall, the
core lies 2.16 um inside it on every side, and the die is rounded up to a pair
of rows (0.540 um) in height and to a site (0.054 um) in width. The same
steps give the two-pipe block's 219.672 by 183.060 um from its 17,682 and
2,715 um2.

We estimate one pipe and the shared logic at about 9,500 um2 of cells with
the 24-word FIFO of the one-pipe build, a little more than half of 17,682 um2
because the shared logic does not halve. The core then needs (9,500 + 1,358)
/ 0.53 = 20,487 um2, and the die comes to about 162 by 135 um (core 157.680 by
130.680 um). The six-word FIFO takes about 850 um2 of flops (2,358 at
0.36 um2) and 1,600 um2 of core off that estimate, which would give a die
near 156 by 130 um. The layout flow's synthesis of the derivative gave
40,949 cells, 12,969 of them registers (7,735.4 um2 with every flop at the
scan flop's size), so the core needs (7,735.4 + 1,357.7) / 0.53 = 17,156.7
um2. The die is 148.392 by 123.660 um (core 144.072 by 119.340 um, 52.9% at
the start), frozen at the derivative's RTL freeze (section "RTL freeze") and
held by a goal on the die area in its sign-off configuration.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipe fills the core and flows from west to east, as pipe 0 does in the
two-pipe block. The span and compressed inputs enter on the west edge, and
the compressed output and the ring leave on the east edge. The decoder and
encoder pairs stand flush with the north edge over their units, each pair
mirrored about a pin channel that opens south towards the logic, and the
output buffer stands at the east end. The read-return column runs from north
to south between the two pairs, with its first stage in the north half and
its second in the south half, and its pins above and below it.

Pins on the west and east edges use M4 and M6, and pins on the north and
south edges M5 and M7. The derivative has a pin plan of its own, drawn from
this floorplan with its supply pins, and the two-pipe build keeps its plan.
The grid repeats the two-pipe block's layers, widths and pitches
(:doc:`floorplan`, section "Power grid"). The extra M6 strap pair over the
top rows is placed from the core's top edge, at the distance that the pair at
177.3 um keeps from the 178.740 um core edge of the two-pipe block, so it
follows the derivative's core height. Macro places, pins and grid offsets are
derived from the core by query, and nothing in them assumes two pipes. Clock
tree leaves and scan stitching follow the two-pipe block's rules.

Power, drop and scan
~~~~~~~~~~~~~~~~~~~~

The partial-load target of 45% is defined with one pipe on a raster op and
the other idle, so it has no counterpart in a block with one pipe. A pipe on
a raster op draws 94% of what it draws on a blend (:doc:`release_notes`,
release 1.1), so the derivative's raster-op load would
read about 94% of its full load under any reading of the target. The
derivative reports the raster-op load's share of full load as a figure, with
no limit. The two-pipe block's partial-load item stays open as it stands, and
no acceptance by a customer is claimed.

The static drop limit is 3% on each rail with the register files at 2.0 mW
(128x64) and 1.2 mW (64x64). As for the two-pipe block, the 3% is the chip's
budget from its bumps to the block's cells. The block's own drop is part of
it, and the chip's grid gets what is left (:doc:`integration`, section
"Supply"). The derivative's measured drop and the chip's remainder are
stated there once sign-off has measured them.

Scan keeps 16 core chains on ``clk`` and the ring chain on ``scan_in[16]``,
so ``scan_in`` and ``scan_out`` stay 17 bits wide and the test interface
equals the two-pipe block's. Every flop but the reset synchronizers and the
spares is on a chain. With the 24-word FIFO the core chains would hold about
940 flops each. The six-word FIFO takes 2,358 flops off, about 150 a chain,
and the first full pass stitched 797 or 798 flops on each core chain and 199
on the ring chain.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is measured at the derivative's first full pass.

===================================  ===============================================
Figure                               Target
===================================  ===============================================
Sign-off                             SIGNOFF PASS on ``signoff/blit_engine_1p.toml``
Setup                                0 or more at SS, ``clk`` at 1.0 ns in ``func``,
                                     both clocks at 10 ns in ``shift``, and in the
                                     hand-off reports as well
Hold                                 0 or more at SS, TT and FF, every input group
                                     at least +10 ps at FF
Throughput                           at least 2,985 pixels per 1,000 cycles,
                                     counted from the first to the last admitted
                                     span beat of a job
                                     with every source valid and the output ready
Full-load standard-cell power, TT    at most 35.3 mW at 1.0 GHz
Idle                                 at most 15% of full load
Gated flops                          at least 90%
SLVT                                 at most 32% of cells
Partial load                         none, the raster-op share is reported
Static drop                          3% or less on each rail, register files at
                                     2.0 and 1.2 mW
Cells                                at most 90,000, the synthesized count recorded
                                     against the planned 45,000
Outline                              1.2:1, 53% starting utilization, frozen at the
                                     derivative's RTL freeze
Scan                                 every chain shifts at 100 MHz
DRC, LVS                             clean
Two-pipe block                       release 1.5's netlist and GDS unchanged
===================================  ===============================================

The throughput target is 99.5% of 3 pixels a cycle. The power limit is one
pipe's share of release 1.4 at 1.0 GHz with 10% added. There the units of
both pipes drew 52.084 mW (26.042 mW a pipe) and the shared units 6.090 mW
(run record *The 1.2 GHz grade*, section "Power by unit"), and (26.042 +
6.090) x 1.1 = 35.3 mW. The cell ceiling is twice the planned size, as for
the two-pipe block.

Test and clock gating
---------------------

Scan uses 16 chains on ``clk`` and one on ``ring_clk``, stitched by location
from west to east. Clock gates stop each pipe when it has no job, each
pipeline stage on its valid bit and each FIFO entry on its write. Synthesis
infers most gates from register enables. It gives no gate to a set of two
bits, so the 2-bit entries of the output order's token queue stand in two
groups of 32, each behind a gate of its own that opens only on a write into
the group. Most gate enables come from a flop one cycle ahead. The entry gates
of the span queues take their enable from ``span_tvalid`` in the same cycle,
and a few gates of the compressed output and the ring ports from
``cout_tready`` and the ring inputs, so these enables are timed from the ports
like any other input path (587, 23 and 13 gates in the synthesized netlist
of release 1.1). Release 1.2 adds two gates whose enables come from
``cout_tready``, those of the two signature registers, and these are not
forced on in reset, because the signature registers have no reset and must
hold.
The two pass-through stages have no gate and load on every edge of ``clk``.
Read-return traffic brings a new word in nearly every cycle, and a gate that
compares each 32-bit slice with the port would stay open and cost more than it
saves. A stage that loads the value it already holds does not change, so an
idle bus costs only the clock of its 576 flops. The blend operand registers load only on a valid blend slot, so
the multipliers hold still in raster-op mode and when idle.

State that only a blend reads is also held in raster-op mode, and so is the
input of a pipe without a job, with no change to any result:

- The high byte of each mix-stage sum loads only on a blend slot. In raster-op
  mode the low byte carries the raster result, and the division by 255
  follows that byte alone.
- The span queue writes the alpha bytes as zero outside a blend job, so the
  data pins of a pipe's 384 alpha flops stay still.
- The write bus from the input router to a pipe's input FIFO is held at zero
  while the pipe has no job (``cfg_pipes``). In the partial load the idle
  pipe's 3,144 entry flops then do not follow the other pipe's words.

The first two rely on the operation staying fixed while any span or group is
in the combiner, and the third on the router writing only to a pipe with a
job. Assertions in the RTL check both rules in every simulation.

Size and outline
----------------

The plan estimated about 51,000 cells and 11,000 um2 of standard cells. The
first synthesis of the complete RTL gave 88,885 cells, of which 28,983 are
registers, and 15,514 um2 of standard cells. Most of the difference is in
registers: the two 24-word input FIFOs alone hold 6,300 flops, and each codec
keeps its three columns' windows and loop state in flops. The planned size of
the block is therefore about 89,000 cells. PIPES stays 2, because 6 pixels per
cycle needs both pipes.

The outline is sized from that netlist. Counting every flop at the size of the
scan flop that replaces it, the cells take 17,682 um2 and the ten register
files 2,715 um2. At 53% utilization the core needs 38,485 um2, and a core 1.2
times as wide as it is tall is 215.352 by 178.740 um. With a 2.16 um margin
the die is 219.672 by 183.060 um. :doc:`floorplan` places the units in it.

RTL freeze
----------

The RTL is frozen at commit 16ce929, after the first full sign-off run of the
routed block called for no further change to it. At that commit synthesis
gives 88,688 cells, and the outline stays 219.672 by 183.060 um (core 215.352
by 178.740 um), which 1.2:1 and 53% starting utilization give. From the freeze
on, a change to the RTL needs a reason from a report, a review finding or a
failing test, and the run records name it.

Two changes have been made since the freeze. The slice gates of the
pass-through and their comparators were removed, because the routed block
missed the partial-load limit and the compare into the first stage's gate
enables was its slowest setup path. The run record "Partial load: pass-through without
gating" gives the figures. The second change, for release 1.1, holds the
blend-only state in raster-op mode and the FIFO write bus of a pipe without a
job, and gates the token queue on its writes (section "Test and clock
gating"). The run record "Power by unit" found these causes, and the run
record "Raster-op, idle-pipe and token-queue savings" gives the figures of
the changes on the routed layout.

Release 1.2 added the output signatures as an ECO on the routed database of
release 1.1, with its RTL, model, bench and case changes kept as a patch
(run record *Signature ECO on the release 1.1 layout*). Release 1.3 takes
that patch into the sources, which is the third change since the freeze. Its
reason is release 1.2's functional ECO, whose logic the next base layout must
carry in its own synthesis. The signature logic is exactly release 1.2's,
including the balanced parity form of the CRC update. Release 1.2 itself is
built from its commit (8663bfb) with ``make signoff``; the patch, the ECO's
scripts and its sign-off configuration stay in that commit.

Release 1.4 is a metal-only ECO of the routed release 1.3 layout, made from
its spare cells. Its RTL, model, bench, case, interface and specification
changes were kept as a patch, so the sources of release 1.3 stayed as they
were. The model and the cases need no change, because the model does not
hold the register map. The reason is that a start refused for a pending error
left done standing from the last job, so software that polled done took the
last job's completion for the new job's. The ECO changes the ring registers
alone. Done is cleared by every start that finds the block idle, ERROR bit 5
records a start refused for a set error bit, and ID reads 0x424C5402.

Release 1.5 takes release 1.4's patch into the sources, which is the fourth
change since the freeze. Its reason is the same as release 1.3's: the new
base layout of the 1.2 GHz grade must carry release 1.4's function in its own
synthesis. The ring registers are exactly release 1.4's. Release 1.4 itself
is built from its commit (93385d5) with ``make signoff``, and its patch, ECO
scripts and sign-off configuration stay in that commit. The RTL has no other
change for the faster grade, because the routed layout of this RTL meets 0.832 ns
(section "Speed grades").

Admission readiness
~~~~~~~~~~~~~~~~~~~

Commit 0806d70 is the sixth change since the freeze, in both blocks. Its
reason is a failing test: a two-pipe job whose last compressed words reach
the two pipes' FIFOs on different cycles could stop with both pipes waiting
(handshake run ``last_words_apart``). Each decoder registers its readiness
both for a slot admitted in the cycle that the sequencer reads it and for
none, and the sequencer picks one by its own ``span_tready``
(:doc:`microarchitecture`, section "Slot interface"). Nothing else changes.

Changes for the one-pipe derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-pipe derivative is the fifth change to the sources since the freeze.
It changes them only where the pipe count reaches them, and none of the
changes may alter the two-pipe block: at ``PIPES`` = 2 the sources must
synthesize to release 1.5's netlist, and release 1.5's layout must rebuild to
the same GDS bytes. The changes and their reasons are these:

- The span ports of ``blit_engine`` are ``span_tdata[96*PIPES-1:0]`` and
  ``span_tstrb[12*PIPES-1:0]``. The derivative's span port carries pipe 0's
  group alone, and with two pipes the ports are as before.
- The ring registers take ``PIPES`` and refuse a start with PIPES bit 1 set
  in a one-pipe build, with the geometry error. Without the rule a start for
  the absent pipe hangs the compressed input port or drops pipe 1's words
  (section "One-pipe derivative", and the design review, finding OP-7).
- PIPES bit 2, ONE_PIPE, reads 1 in a one-pipe build and 0 otherwise. ID
  keeps its revision, so software needs another way to tell that only pipe 0
  exists (design review, finding OP-2).
- The input FIFO takes its depth from ``PIPES`` through the slice pipe and
  the decoder: 24 words with two pipes and 6 with one. The FIFO rule gives 6
  words when no pipe can lead another (section "One-pipe derivative").
- A new top, ``blit_engine_1p``, holds ``blit_engine #(.PIPES(1))
  u_engine``. The macro needs its own name and port list for its views (LEF,
  Liberty, GDS top cell and netlist), while its logic stays in the shared
  sources.

The derivative's RTL is frozen at commit 2fb66f2, the last change to its
sources, its design description and its constraints. Its first full pass
(*One-pipe derivative: first synthesis, outline and first full pass*) was
built from those sources. The outline is frozen with it:

==========================  ===================================
Item                        Frozen value
==========================  ===================================
Die                         148.392 x 123.660 um, 18,350.2 um2
Core                        144.072 x 119.340 um, 2.16 um margin
Rows                        442 rows of 0.270 um
Utilization at start        52.9%
==========================  ===================================

The die area joins the derivative's sign-off configuration as a goal. Any
later change to the derivative's sources is listed here with its reason.
Commit 0806d70 changes its admission readiness with the two-pipe block's
(section "Admission readiness" above); the outline stays as frozen.
