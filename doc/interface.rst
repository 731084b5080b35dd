Blit engine interface
=====================

This document gives the two-pipe block ``blit_engine``. The one-pipe
derivative ``blit_engine_1p`` differs only where section `One-pipe
derivative`_ says. All ports are synchronous to ``clk`` except the ring
ports, which are synchronous to ``ring_clk``. Every stream port follows AXI4-Stream: a beat
moves on a rising edge where tvalid and tready are both high, and a source
never withdraws tvalid or changes its payload until the beat has moved.

Ports
-----

=====================  =====  =====  ========  ===============================================
Port                   Dir    Bits   Edge      Use
=====================  =====  =====  ========  ===============================================
clk                    in     1      west      core clock, 1.0 or 1.2 GHz
rst_n                  in     1      west      core reset, active low, asynchronous assertion
scan_en                in     1      west      scan shift enable, also the clock gates' test enable
scan_in                in     17     west      scan chain inputs, bit 16 is the ring chain
span_tvalid            in     1      west      span beat valid
span_tready            out    1      west      span beat accepted
span_tdata             in     192    west      six RGBA8888 pixels
span_tstrb             in     24     west      byte strobes of span_tdata
span_tlast             in     1      west      last beat of a tile row, not checked
cin_tvalid             in     1      west      compressed word valid
cin_tready             out    1      west      compressed word accepted
cin_tdata              in     128    west      compressed word
cin_tdest              in     3      west      pipe (bit 2) and column (bits 1:0) of the word
cin_tlast              in     1      west      last word of a pipe's tile row
cout_tvalid            out    1      east      compressed word valid
cout_tready            in     1      east      compressed word accepted
cout_tdata             out    128    east      compressed word
cout_tdest             out    3      east      pipe (bit 2) and column (bits 1:0) of the word
cout_tlast             out    1      east      last word of a pipe's tile row
rret_in_data           in     256    north     read-return data
rret_in_side           in     32     north     read-return sideband
rret_out_data          out    256    south     rret_in_data two cycles later
rret_out_side          out    32     south     rret_in_side two cycles later
ring_clk               in     1      east      ring clock, 200 MHz
ring_rst_n             in     1      east      ring reset, active low, asynchronous assertion
ring_in_valid          in     1      east      ring word valid
ring_in_cmd            in     2      east      ring command
ring_in_hop            in     4      east      hop count
ring_in_addr           in     8      east      register address
ring_in_data           in     32     east      write data or read response
ring_out_valid         out    1      east      forwarded ring word valid
ring_out_cmd           out    2      east      forwarded command
ring_out_hop           out    4      east      forwarded hop count
ring_out_addr          out    8      east      forwarded address
ring_out_data          out    32     east      forwarded data
scan_out               out    17     east      scan chain outputs, bit 16 is the ring chain
=====================  =====  =====  ========  ===============================================

Span input
----------

Each span beat carries one group of pixels for each pipe: bits 95:0 for pipe 0
and 191:96 for pipe 1, pixel j of the group at bits 32 j + 31 to 32 j of its
half. A pixel holds R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24, and
its strobes are the four matching bits of ``span_tstrb``. Beats come in slot
order: tile row, then group, then column 0, 1 and 2. A disabled pipe's half is
ignored. The pixels of a short last group that are not real are ignored. One
beat is taken for each admitted slot.

Compressed input
----------------

Each word carries its pipe and column in ``cin_tdest``. The source sends each
pipe's words in that slice stream's demand order (see the specification) and
alternates strictly between the two pipes, word by word, while both have words
left in the job, waiting for the stream whose turn it is. The first word of a
job with both pipes enabled belongs to pipe 0. With one pipe
enabled, only its words are sent. ``cin_tlast`` is high on the last word of
each tile row of each pipe. Outside a job ``cin_tready`` is low, so a word
offered after a job's end is taken by the next job.

The compressed input port is checked word by word:

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
tdest pipe is a disabled pipe                  word dropped, tag error set
tdest column differs from the demanding one    word used as the demanded column's, tag error set
tlast differs from the word's position         word used, tile-end error set
word after the pipe's last word of the job     word dropped, tile-end error set
=============================================  ===========================================

Compressed output
-----------------

Each pipe's words leave in its slice stream's demand order, with ``cout_tdest``
and ``cout_tlast`` as on the input. Words of the two pipes are interleaved in
a free order. ``cout_tready`` can fall at any time. The pipes then fill their
output buffers and the slot sequencer stops admitting slots, and no word is
lost.

Read-return pass-through
------------------------

``rret_out_data`` and ``rret_out_side`` equal ``rret_in_data`` and
``rret_in_side`` exactly two ``clk`` cycles earlier. There is no handshake and
no reset: the bus keeps flowing through a core reset.

Register ring
-------------

A ring word is valid, cmd, hop, addr and data. Each word on ``ring_in`` leaves
on ``ring_out`` one ``ring_clk`` cycle later, through a register stage that has
no reset.

=====  ==============  ==========================================================
cmd    Meaning         Node with hop = 0
=====  ==============  ==========================================================
0      none            forwarded, hop decremented (hop 0 wraps to 15)
1      write           writes the register, leaves as cmd 3 with the same data
2      read            leaves as cmd 3 with the register's value in data
3      response        forwarded, hop decremented (hop 0 wraps to 15)
=====  ==============  ==========================================================

A word with hop other than 0 is forwarded with hop decremented, whatever its
command. The fields of a word with valid low are free. A served word leaves with hop 15 and its address unchanged. In a
ring reset a write or read with hop = 0 is dropped (``ring_out_valid`` low in
its cycle), and every other word is forwarded as usual. The edges on which
this starts and ends are given under `Reset at the ports`_.

Registers
---------

Addresses are word addresses on the ring. Reads of unused addresses return 0
and writes to them are ignored. Every register except ID resets to 0 on the
ring reset, but STATUS bit 2, which shows the core's reset throughout and so
reads 1 in the first served cycle if the core is still in reset.

=====  ==========  ======  =====================================================
Addr   Name        Access  Fields
=====  ==========  ======  =====================================================
0x00   ID          RO      bits 31:8 0x424C54, bits 7:0 register-map revision
0x01   CONTROL     WO      bit 0: start a job (reads return 0)
0x02   STATUS      RO      bit 0 busy, bit 1 done, bit 2 core in reset
0x03   ERROR       RW1C    bit 0 tag, bit 1 tile end, bit 2 geometry, bit 3 write
                           while busy, bit 4 start during core reset, bit 5
                           start refused
0x04   PIPES       RW      bits 1:0 pipe enables, bit 2 ONE_PIPE (read-only, 0
                           in ``blit_engine``)
0x05   OP          RW      bit 4 blend, bits 3:0 raster op code
0x06   WIDTH       RW      bits 7:0 W
0x07   HEIGHT      RW      bits 7:0 H
0x08   ROWS        RW      bits 11:0 R
0x09   SIGNATURE0  RO      CRC-32 of pipe 0's output words in the last completed job
0x0A   SIGNATURE1  RO      CRC-32 of pipe 1's output words in the last completed job
=====  ==========  ======  =====================================================

ID is a constant and has no reset. Its low byte tells software which register
map it is talking to:

=============  ==========  ==================================================
Release        ID          Register map
=============  ==========  ==================================================
1.0 to 1.3     0x424C5401  ERROR bits 4:0, done cleared by an accepted start
1.4            0x424C5402  ERROR bit 5 added, done cleared by every start that
                           finds the block idle
=============  ==========  ==================================================

Release 1.4 changed done and added ERROR bit 5. Up to release 1.3 a start that
was refused because an error bit was set left done standing from the last job,
so software that polled done took the last job's completion for the new job's.

Starting a job
~~~~~~~~~~~~~~

Writing 1 to CONTROL bit 0 is a start. A start on an idle block (STATUS busy
reads 0) is accepted when ERROR is 0, the geometry is legal and STATUS bit 2
is 0. Busy is then high until the core reports the job complete, which is
after the last output word of every enabled pipe has left on ``cout``, and
done is set then. Every start on an idle block clears done, accepted or not.

A start is judged on the registers as they stood before its ring edge, which
is what a read of STATUS and ERROR in the same ring cycle would return. A read
of STATUS in the same cycle as a start therefore returns the state before the
start. The first condition in the table that holds decides the outcome.

=======================================================  ====================================
Start                                                    Outcome
=======================================================  ====================================
block busy                                               ignored, write-while-busy error set,
                                                         done and bit 5 unchanged
idle, an error bit set                                   ignored, done cleared, start-refused
                                                         error set
idle, ERROR 0, illegal geometry                          ignored, done cleared, geometry error
                                                         set
idle, ERROR 0, core in reset                             ignored, done cleared,
                                                         start-during-reset error set
idle, ERROR 0, legal geometry, core out of reset         accepted, busy set, done cleared
=======================================================  ====================================

Software must read ERROR after a start, because STATUS alone does not show a
refused start. After a start it polls until done reads 1 or ERROR is not 0.
A job's core errors are in ERROR no later than its done. A
start refused on an idle block leaves done at 0, and its error bit reads 1 in
the next read of ERROR. A start refused while busy only sets the
write-while-busy error. It does not clear done, which then reports the job
that was already running.

ERROR bits are set by the core or the ring and cleared by writing 1 to them.
Software clears ERROR by writing back the value it read, or all ones. A driver
that clears with the mask 0x1F of release 1.3 leaves bit 5 set, and every
later start is refused. Bit 5 is an error bit like the others, so a start with
only bit 5 set is refused and sets bit 5 again, and no other bit. A core error
is reported on the rising edge of its level, so an error of the same kind that
recurs in one job after its bit was cleared is not reported again. The core's
errors cross as synchronized levels and are held in the ring domain.

Other requests and events:

=======================================================  ====================================
Case                                                     Outcome
=======================================================  ====================================
write to PIPES, OP, WIDTH, HEIGHT or ROWS while busy     ignored, write-while-busy error set
core reset that reaches the ring before the job's        job aborted, busy falls, done stays
acknowledge                                              low, start-during-reset error set;
                                                         the start is withdrawn at the end of
                                                         the first ring cycle in which bit 2
                                                         reads 1, so a read in that cycle
                                                         still shows busy, and ERROR bit 4
                                                         reads 1 from the next cycle
core reset seen after the job's acknowledge              job complete: done set, no error
core reset with no job                                   STATUS bit 2 reads 1, done and ERROR
                                                         unchanged
ring reset                                               every register except ID reads 0,
                                                         bit 5 and done included, but STATUS
                                                         bit 2, which shows the core's reset
                                                         throughout and reads 1 in the first
                                                         served cycle if the core is still
                                                         in reset
ring reset during a job                                  job completes in the core, not
                                                         reported; its core errors that
                                                         arrive after the ring reset are
                                                         still set in ERROR
=======================================================  ====================================

After a ring reset during a job, software must apply a core reset before the
next start. The job goes on in the core, and its acknowledge can otherwise be
taken as that of the next job. Release 1.3 behaves the same, and a metal
change cannot remove it.

Requests that meet on one ring edge resolve as follows. ERROR values are given
for ERROR 0 before the edge.

=======================================================  ====================================
Requests on one ring edge                                Outcome
=======================================================  ====================================
start on the edge on which done rises                    start while busy: ignored, ERROR
                                                         0x08, done rises for the running job
start in the stale-acknowledge cycles (see below)        start while busy: ignored, ERROR
                                                         0x08
start on the edge on which a core error arrives          accepted, the core's error bit set,
                                                         no start-refused error
start with an illegal geometry                           ERROR 0x04, no start-refused error
start while the core is in reset                         ERROR 0x10, no start-refused error
core error and a clear of the same bit                   bit set (the set wins)
start in the first ring cycle in which bit 2 reads 0     judged out of core reset: accepted,
                                                         or refused with bit 5 if an error
                                                         bit is set
start in the first ring cycle after a ring reset         judged on the cleared registers:
                                                         geometry error (ERROR 0x04), or
                                                         0x08 in the stale-acknowledge cycles
=======================================================  ====================================

A start never sees what its own edge sets. Bits that the start itself, the
geometry check, the core reset check or an arriving core error set on that
edge neither refuse it nor set bit 5.

SIGNATURE0 and SIGNATURE1 are new in release 1.2 (before it both addresses
read 0). Each holds the CRC-32 of zlib (reflected, initial value all ones,
final complement) over the bytes of one pipe's output words in the order they
left on ``cout``, 16 bytes a word with ``tdata[7:0]`` first, where
``cout_tdest`` bit 2 gives the pipe. For example, a job in which pipe 0 sent
one word of all zero bytes gives SIGNATURE0 = 0xECBB4B55. The registers load
on the ring edge that sees the core's acknowledge, which is while busy is
still high and at least two ring cycles before done rises. Writes to them are
ignored.

After a ring reset, STATUS busy can read 1 for up to two ring cycles while an
acknowledge that the core raised before the reset is still seen, and a write
or start in those cycles counts as one while busy. This keeps a stale
acknowledge from being taken as that of the next job.

==============================================  ====================================
Case                                            SIGNATURE0 and SIGNATURE1 read
==============================================  ====================================
read while a job runs                           the previous completed job's values,
                                                or this job's once the acknowledge
                                                is seen (busy still high)
read in the first ring cycle after done rises   this job's values
disabled pipe                                   0 for that pipe (no bytes)
back-to-back jobs                               each job's values replace the last
                                                at its acknowledge
core reset during a job (job aborted)           unchanged: the last completed job's
                                                values
ring reset during a job                         0, and 0 after the job, whose
                                                completion is not reported
first ring cycle after a core reset ends        the last completed job's values
first ring cycle after a ring reset ends        0
==============================================  ====================================

Start and completion cross between the domains by a four-phase handshake. The
ring raises a request with the job's configuration held stable. The core
captures the configuration on the request's rising edge, runs the job and
raises its acknowledge when the job is complete. The ring then lowers the
request and the core lowers the acknowledge. Both sides reset to idle. The
core also raises a core-reset indication from its reset until the ring has
seen it.

Reset at the ports
------------------

Each reset passes through its own synchronizer and a two-stage pipeline on
its clock. The first rising edge after the reset input falls raises the
pipeline's early stage, and the port flops, which take that stage, clear on
the second edge. The rest of the domain is in reset from the third edge. Edges
below are counted on the port's own clock from the fall of its reset input.

======================================  ==============  ========  ====================================
Output                                  Reset           In reset  At its reset value from
======================================  ==============  ========  ====================================
``span_tready``                         ``rst_n``       0         second ``clk`` edge
``cin_tready``                          ``rst_n``       0         second ``clk`` edge
``cout_tvalid``, ``cout_tlast``,        ``rst_n``       0         second ``clk`` edge
``cout_tdest``
``ring_out_valid`` of a write or read   ``ring_rst_n``  0         second ``ring_clk`` edge
with hop = 0
``cout_tdata``                          none            held      not reset; can load on the second
                                                                  and third edges, then held
``rret_out_data``, ``rret_out_side``    none            flowing   not reset, two cycles behind
                                                                  ``rret_in``
``ring_out_valid`` of other words,      none            flowing   not reset, one cycle behind
``ring_out_cmd``, ``ring_out_hop``,                               ``ring_in``
``ring_out_addr``, ``ring_out_data``
``scan_out``                            none            0         always while ``scan_en`` is low
======================================  ==============  ========  ====================================

A beat can therefore still move on the second edge, and none moves from the
third. For example, with ``rst_n`` falling at 10.3 ns and ``clk`` rising on
every whole nanosecond, the early stage rises at 11 ns, the last beat can
move and ``span_tready``, ``cin_tready`` and ``cout_tvalid`` fall at 12 ns,
and the core is in reset from 13 ns.

After the reset input rises, the domain leaves reset on the fifth edge of
its clock: ``span_tready``, ``cin_tready`` and ``cout_tvalid`` can rise on
that edge, so a beat can move from the sixth, and a write or read with
hop = 0 on the ring is dropped on the first four edges and served from the
fifth. ``cout_tdest`` and ``cout_tlast`` are 0 whenever ``cout_tvalid`` has
been low since the reset, and ``scan_out`` is low whenever ``scan_en`` is low,
whatever the resets.

One-pipe derivative
-------------------

``blit_engine_1p`` has slice pipe 0 alone. Its ports, registers, start rules
and resets are those above except for the differences below. Its core clock
runs at 1.0 GHz only.

Ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ========  ===============================================
Port                   Dir    Bits   Edge      Use
=====================  =====  =====  ========  ===============================================
span_tdata             in     96     west      three RGBA8888 pixels, the group of pipe 0
span_tstrb             in     12     west      byte strobes of span_tdata
cin_tdest              in     3      west      pipe (bit 2, 0 for pipe 0's words) and column
                                               (bits 1:0)
cout_tdest             out    3      east      bit 2 always 0, column in bits 1:0
=====================  =====  =====  ========  ===============================================

Every other port has the name, direction, width and edge given in section
`Ports`_. ``scan_in`` and ``scan_out`` stay 17 bits wide, with 16 core chains
and the ring chain on bit 16.

A span beat carries one group. Pixel j of the group is at bits 32 j + 31 to
32 j, as in pipe 0's half of the two-pipe port, with R in bits 7:0, G in 15:8,
B in 23:16 and A in 31:24, and its strobes are ``span_tstrb`` bits 4 j + 3 to
4 j. Beats come in slot order and one is taken for each admitted slot, as in
section `Span input`_.

The source sends pipe 0's words in its slice stream's demand order, and it
has no second stream to alternate with. A word whose ``cin_tdest`` names pipe
1 (``tdest`` 4 to 7) while a job runs is accepted and dropped, and it sets
the tag error, as a word for a disabled pipe does in ``blit_engine``. The
words of pipe 0 around it are used as usual.

Registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ======  =====================================================
Addr   Name        Access  Fields in ``blit_engine_1p``
=====  ==========  ======  =====================================================
0x00   ID          RO      0x424C5402, as in ``blit_engine``
0x04   PIPES       RW      bits 1:0 pipe enables, stored and read back as
                           written, bit 2 ONE_PIPE (read-only, reads 1)
0x0A   SIGNATURE1  RO      0, whatever the job
=====  ==========  ======  =====================================================

ONE_PIPE reads 0 in ``blit_engine`` and in every earlier release, and writes
to it are ignored. After a ring reset PIPES reads 0x4 in ``blit_engine_1p``.
ID keeps revision 02, because the register map is that of release 1.4 with
one bit added that reads 0 wherever it did before. Software tells the two
blocks apart by ONE_PIPE.

A start with PIPES bit 1 set (0b10 or 0b11) is an illegal geometry. It
reports the same geometry error as a bad W or H and takes the geometry's row
in the start table of section `Starting a job`_, so it is judged after the
busy and pending-error checks and before the core-reset check.

===========================================================  ====================================
Start on ``blit_engine_1p``                                  Outcome
===========================================================  ====================================
block busy, any PIPES                                        ignored, write-while-busy error set
idle, an error bit set, any PIPES                            ignored, done cleared, start-refused
                                                             error set
idle, ERROR 0, PIPES 0b10 or 0b11                            ignored, done cleared, geometry error
                                                             set (ERROR 0x04)
idle, ERROR 0, PIPES 0b10 or 0b11, core in reset             ignored, done cleared, geometry error
                                                             set (ERROR 0x04)
idle, ERROR 0, PIPES 0b00                                    ignored, done cleared, geometry error
                                                             set (ERROR 0x04)
idle, ERROR 0, PIPES 0b01, legal geometry, core out of       accepted, busy set, done cleared
reset
===========================================================  ====================================

A refused start leaves SIGNATURE0 at the last completed job's value. SIGNATURE1
reads 0 after every job, after a ring reset and after a core reset.
