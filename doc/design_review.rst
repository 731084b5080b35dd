Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and a second set of cases was found later by reading the plan and the
requirements. Each finding below was worked through the plan and then fixed in
the specification. The last column names the test or run that covers it, and
its state is in the README.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Groups confined to a line: W = 128, H = 8 gives 43 groups a line, and a
       24-bit drain codes a tile column to 8,256 bits against 8,192.
     - serious
     - The drain is 8 bits for each real pixel, and groups run across line
       ends, so only the last group of a tile column is short.
     - model test ``test_tile_column_is_exactly_eight_bits_a_pixel`` (W = 24, 127, 128); bench runs
       ``stalls`` (cases narrow, odd) and ``workload``
   * - DR-2
     - 6 pixels per cycle out of reach at W = 128: 43 slots for 128 pixels.
     - serious
     - Groups are three consecutive pixels in raster order; the line store is
       a delay of W pixels in four-pixel entries.
     - bench run ``workload``, figure px_per_kcycle against 5,970
   * - DR-3
     - W = 126, H = 8: the demand rule asks for a 64th word that never comes.
     - serious
     - A column asks only while its tile column has words left; admission at
       a tile's end waits only for the bits that remain; W x H is a multiple
       of 16.
     - bench runs with one and several tile rows (``rops``, ``stress``,
       ``workload``) complete with every word consumed
   * - DR-4
     - A bubble in column 0's cycle let column 1 take column 0's span pixels.
     - serious
     - The order is defined on the sequence of groups, and a bubble holds the
       rotation.
     - bench run ``stalls``
   * - DR-5
     - W = 24 cannot end the rate model empty from F = 256.
     - serious
     - The limit falls over the last 17 groups, the last two groups are coded
       at QP 7, FMAX is 192.
     - model test ``test_noise_then_flat_ends_empty``; bench run ``stress``
   * - DR-6
     - A 12-word input FIFO deadlocks the lock-stepped pipes on flat content
       against noise.
     - serious
     - 24 words a pipe, derived in the specification.
     - model test ``test_drift_fits_input_fifo``; bench run ``stress`` (case drift)
   * - DR-7
     - The macro's 64-bit write port cannot take a 984-bit restart burst.
     - serious
     - A staging queue of 14 halves ahead of the macro, counted in the room
       check.
     - bench runs ``stress`` and ``stalls`` (east port stopped at random)
   * - DR-8
     - A gated pipe keeps its clock stopped through reset.
     - serious
     - Every gate enable is forced on while its domain's reset is asserted.
     - gate-level runs from random starts; four-state simulation after reset
   * - DR-9
     - Toggle crossings reported an aborted job as complete and started a
       stale job after a core reset.
     - serious
     - Four-phase level handshakes that reset to idle; a start during core
       reset sets an error bit.
     - bench run ``resets``
   * - DR-10
     - A ring node in reset dropped words for the next node.
     - serious
     - Forwarding stage without reset; only words for this node are dropped.
     - bench run ``ring``
   * - DR-11
     - The sizing rule could choose one pipe.
     - serious
     - PIPES stays 2; the first synthesis sizes the outline.
     - bench run ``workload``, throughput goal
   * - DR-12
     - The cell limit is twice the estimate, so a 90,000-cell netlist passes.
     - serious, not adopted
     - The limit stays a ceiling. Each synthesis records its cell count in
       runs/ against the planned size.
     - runs/ table
   * - DR-13
     - The first pass-through enable does not come from a flop.
     - minor
     - The one written exception, with about 350 ps for a 32-bit compare.
       Superseded by PC-2: the pass-through has no gates since the
       partial-load change.
     - placed and routed timing of the pass-through gates, while they existed

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The source sends only pipe 0's words while pipe 1's memory read is
       late. Pipe 0's FIFO fills, its next word waits at the port, and pipe
       1's data can never arrive, so the block hangs.
     - serious
     - The source alternates strictly and waits for the stream whose turn it
       is until that stream's last word of the job (:doc:`interface`).
     - bench run ``late``
   * - SR-2
     - A start written just before a core reset leaves the request high, and
       the idle core starts it when the reset ends.
     - serious
     - After reset the core ignores the request until it has seen it low. The
       core-reset indication is held until the ring has seen it, and the ring
       then withdraws the request and sets an error bit.
     - bench run ``resets``
   * - SR-3
     - Reconstructed Y = 255, Co = 0, Cg = 6 inverts to G = 258, which wraps
       to 2 in 8 bits.
     - serious
     - R, G and B are clamped to 0 to 255 after the inverse transform.
     - model test ``test_white_pixel_clamp``; every bench run compares against the
       model
   * - SR-4
     - A one-pixel last group at the 12-bit end band overruns the tile by 4
       bits.
     - serious
     - Already handled by this specification: the last two groups are coded at
       QP 7, so the last group has all sizes 0 and takes exactly 3 bits.
     - model test ``test_one_pixel_last_group``; bench runs ``workload`` and
       ``stalls`` (case odd)
   * - SR-5
     - The asynchronous assertion of the synchronized reset reaches data
       inputs and live clock-gate enables at any point in the cycle.
     - serious
     - Two register stages without reset follow each reset synchronizer, and
       only their output drives synchronous resets and gate enables.
     - timing of the reset pipeline; bench run ``resets``

Findings on the RTL
-------------------

A reading of the RTL for array indexes that can leave their range gave one
more finding, answered in the RTL rather than the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RT-1
     - Array reads whose index can leave the array. The decoder reads its
       three-entry column state by a 2-bit column (``window``, ``held``,
       ``words_left``, the sizes and ``fullness`` in ``bit_aligner``,
       ``recent`` and ``partial`` in ``line_window``, ``left`` in
       ``dec_recon``), ``dec_col_ready`` by the 2-bit rotation, and the
       24-entry input FIFO by a 5-bit pointer. In ``residual_decoder`` the
       sign bit of a residual of size 0 is read at bit 31 of a 30-bit field.
       Synthesis takes such a read as don't-care and simulation gives X, so
       a column 3 would differ between the two.
     - minor
     - No change to the logic. The column comes from the slot sequencer,
       which counts 0 to 2 from reset, and is carried with each stage's valid
       bit, the rotation follows the same count, and the FIFO pointers wrap
       at 23. Concurrent assertions at each read hold the index in range
       whenever the stage is valid; synthesis passes over them. The size-0
       sign read is masked by ``size != 0`` in the same expression, so it
       is 0 in both.
     - assertions ``column_in_range_s1``, ``_s2``, ``_s4``, ``_s6``,
       ``_s9``, ``pointers_in_range`` and ``rotation_in_range`` in every
       bench run; each fails on a forced index

Review of the partial-load changes
----------------------------------

Two changes aimed at the partial-load miss were reviewed before they were
carried into the design, by working cases cycle by cycle through the RTL and
the specification. Change A (span queue alpha bytes written only in a blend
job, a raster result register of its own in the mix stage, a write bus per
pipe from the input router) showed no functional fault. It was not carried
into the design at the time, because its routed full-load power came out
higher (run record "Partial load: blend-only state held in raster-op mode").
Release 1.1 carries its three parts in another form, without the raster
register, the write registers per pipe and the second alpha enable. The
alpha bytes are masked to zero at the span queue's input, the mix stage keeps
the raster result in the low byte and loads only its high byte on a blend
slot, and the top holds a pipe's copy of the shared write bus at zero. The next section reviews that form. Change B (pass-through
stages clocked without gates) is in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PC-1
     - Change A: a blend job right after a raster-op job could read alpha
       bytes left unwritten by the raster-op job.
     - none found
     - The span queue is empty between jobs and the first span of a job is
       written at least three cycles after ``cfg_op`` changes, so every
       entry a job reads was written in that job. Ring writes during a job
       are ignored.
     - combiner unit testbench; bench runs on the change's branch
   * - PC-2
     - Change B: without a gate or reset, the two pass-through stages must
       still give exactly two cycles in every cycle, after power-up, through
       core and ring resets and after scan.
     - none found
     - Latency is exactly two cycles from the second clock edge on in every
       case. The old gated stages could hold a stale second stage after
       power-up or scan until the first core reset, which the change removes.
     - bench ``read_return_checker`` in every run; pass-through unit
       testbench
   * - PC-3
     - Change B left the specification saying that every gate enable comes
       from a flop. The span-queue entry gates take theirs from
       ``span_tvalid`` in the same cycle (587 gates), and some output and
       ring gates from ``cout_tready`` and the ring inputs (23 and 13).
     - minor
     - The specification's gating section names these enables, and they are
       timed from the ports by sign-off like any other input path.
     - sign-off timing of the port groups
   * - PC-4
     - Change A: removing its new enable terms (``blend`` on the alpha
       write, ``target`` on the write bus) changes no port value, so bench
       mutants of them would survive.
     - minor
     - Not carried into the design. Had it been, the unit testbenches' hold
       checks would have to run as assertions in the top bench.
     - not applicable

Review of the release 1.1 power changes
---------------------------------------

Four changes of release 1.1 were reviewed before they were carried into the
design: the held high byte of the mix stage, the alpha bytes written as zero
outside a blend job, the input FIFO write bus held at zero for a pipe without
a job, and the token queue of the output order in two gated groups of 32. We
worked each case below cycle by cycle through the RTL and the specification,
and ran the two new unit testbenches, the four-state check and all twelve
top-bench runs on the changes (4cc9c33), which pass, and the same runs on
copies with enable terms removed. Synthesis, layout and the power runs were not repeated, so the savings stay
the estimates of the run record "Power by unit".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - A blend job right after a raster-op job on the same pipe could read
       alpha bytes written as zero, or divide a high byte left stale by the
       last blend.
     - none found
     - ``cfg_op`` changes at the start edge and the first span of the job is
       written at least three cycles later, so every entry the blend reads
       was written with ``blend`` set. Each blend slot loads the high byte at
       its own ``valid_1`` edge, and the division reads it at the next edge.
       In raster-op mode the output takes the low byte alone.
     - combiner hold unit testbench (400 jobs in turn); bench run ``tagerr``,
       whose blend job ``narrow`` follows the raster-op job ``single1`` on
       pipe 1
   * - RP-2
     - The operation or the pipe set changes with work in flight, from a ring
       write during a job or a start on a busy core.
     - none found
     - Both are captured only on a start, which the core takes only when
       idle. A job ends only when every enabled pipe is done and the output
       port is empty, so the span queue and the three stages are empty. Ring
       writes during a job are refused, and a core reset clears every valid
       bit and the queue count. A pipe's clock stops only when its combiner
       is empty, so ``op_fixed_in_flight`` never compares across a stopped
       clock with work inside.
     - ``op_fixed_in_flight`` in every bench run; bench run ``ring`` (OP
       written while busy)
   * - RP-3
     - A word for a pipe without a job, or a pipe left out of one job and
       enabled in the next, meets the held write bus.
     - none found
     - The router forwards a word only to a pipe in ``cfg_pipes`` and drops
       the others with a tag error of its own, and ``fifo_wr`` follows one
       cycle later, long before the next start can change ``cfg_pipes``.
       Before the first start ``cfg_pipes`` is unknown, so the held bus is
       too, but no write reads it.
     - ``fifo_write_has_job`` in every bench run; bench runs ``tagerr`` and
       ``partial``; four-state check (0 of 522 control samples unknown)
   * - RP-4
     - The token queue's gates across a reset, the first write after it,
       scan shift and capture, and the wrap from entry 63 to 0.
     - none found
     - ``token_valid`` comes from reset flops of the packer, so both gates
       are shut from the first reset edge while the pipe clock runs. The gate
       samples its enable in the low phase, so the first token after reset
       gives group 0 exactly one edge. In shift the test enable opens both
       gates behind the open pipe gate, and in capture the entry enable still
       picks the entry. A wrap moves the write to the other group in the next
       cycle, and each gate has its own enable.
     - output order gate unit testbench; bench runs ``resets`` and
       ``stress``
   * - RP-5
     - Removing a new hold changes no port value. A copy of the RTL without
       ``blend`` on the alpha mask, without ``blend`` in the high byte's
       enable, without ``cfg_pipes`` on the three held buses and without
       ``token_valid`` in the group enables passes all twelve bench runs.
       The mutant check runs only the top testbench, and the two new
       assertions check the rules that the holds rely on, not the holds.
       A proof may set such mutants aside, but one that is undecided after
       about a minute stays a survivor.
     - minor
     - Add assertions on the holds that the top testbench runs, such as
       ``load_mix_high |-> blend``, zero alpha bytes at the span queue input
       outside a blend job, a zero held bus for a pipe without a job after
       the first start, and ``group_write |-> token_valid``. PC-4 asked the
       same for change A.
     - assertions ``alpha_zero_outside_blend`` and ``mix_high_held``
       (combiner), ``fifo_bus_zero_without_job`` (top) and
       ``group_clock_on_write`` (output order) in every bench run. The copy
       without the four holds fails all twelve runs. The two high-byte
       mutants still pass every top-bench run, since the extra load writes
       back the value already held, and only the combiner hold unit
       testbench catches them (RP-6).
   * - RP-6
     - Two hold terms have no check at all. With ``load_mix_high = blend``
       (no ``valid_1``) the combiner hold unit testbench still passes, with
       6,207 groups and no hold error, since it counts loads in raster-op
       mode only. The high byte then clocks on every idle cycle of a blend
       job. The held write bus has no unit check.
     - minor
     - Count a high-byte load without ``valid_1`` in the combiner hold
       testbench, and check the held bus of a pipe without a job in a unit
       or assertion check (RP-5).
     - combiner hold unit testbench, which now scrambles the blend operands
       after each job and counts every change of the high byte outside a
       blend slot (1,779 and 4,959 errors on the two mutants), and
       ``fifo_bus_zero_without_job`` for the held bus
   * - RP-7
     - The output order gate unit testbench keeps at most 60 tokens, so the
       full queue of 64 and a write on a take at full never occur in it.
     - minor
     - Let the testbench fill the queue to 64 and hold it there with a write
       and a take in the same cycle.
     - output order gate unit testbench, which now holds the queue full for
       400 cycles with a write on each of 134 takes (400 count errors on a
       copy with a 6-bit count)

Review of the release 1.2 output signatures
-------------------------------------------

The output signatures of release 1.2 were reviewed before the ECO was laid
out, against the specification's section "Output signatures", the interface
registers and the RTL of the patch. The review worked each case of the
interface table cycle by cycle in a two-clock harness of the ring registers,
the core handshake and the signature unit, with reads as the ring node makes
them, and compared the signature unit with Python's ``zlib.crc32`` on 200
random beats. It ran no synthesis, layout or full-block simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - The 64 bits from the core signatures into the ring copies cross from
       ``clk`` to ``ring_clk`` without a synchronizer, and no crossing entry
       named them.
     - medium
     - A qualified crossing entry for ``u_signature.crc*`` in the ECO's
       sign-off configuration: the copy's enable follows the synchronized
       acknowledge.
     - the crossings check of the ECO configuration, which passes with the
       entry
   * - RS-2
     - The plan did not say how the 128 new flops join the scan chains. The
       ECO synthesis keeps scan flops out, so they would stay plain flops and
       no check would notice.
     - medium
     - The ECO swaps them to scan flops and stitches them onto the ends of
       two core chains and the ring chain, and writes its own stitching
       report.
     - the scan shift check on the ECO netlist, 17 of 17 chains with the
       longer lengths. No separate count of plain flops was added.
   * - RS-3
     - The working branch of the change edited the RTL of release 1.1 in
       place.
     - medium
     - The change lands as a patch in ``eco/`` that make applies to a copy.
       The RTL, bench and cases of release 1.1 are unchanged.
     - the 1.1 configuration's lock and bench checks, and its sign-off run
   * - RS-4
     - After a ring reset shorter than one ring cycle that lands just after
       the core's acknowledge, STATUS reads busy on the first edge out of
       reset, and a PIPES write there is refused with the write-while-busy
       error. This comes from release 1.1.
     - low
     - None in the RTL, because the ``ack_sync`` term of busy keeps a stale
       acknowledge from copying the wrong signature. The interface now
       states the outcome.
     - handshake testbench run ``ring_reset_after_ack``: 2 ns ring resets 0
       to 15 ns after the last output word, then STATUS read or PIPES
       written from the first served ring edge; busy read 1 there after 3
       of 16 resets and the write was refused after 3 of 16
   * - RS-5
     - A core reset within about 3 ns after the acknowledge: every word has
       left, but the ring misses the acknowledge and reports an abort.
     - low
     - None in the RTL. The specification now says that a job counts as
       aborted when the core reset reaches the ring before the acknowledge.
     - handshake testbench run ``core_reset_after_ack``: core resets 0 to
       15 ns after the last output word; 1 of 16 jobs is aborted with every
       word out and 15 complete, each with the interface's whole outcome
   * - RS-6
     - With one pipe the upper 32 bits of the core signature were undriven.
     - low
     - They are tied to zero when ``PIPES`` is 1.
     - none run, as the block is built with two pipes
   * - RS-7
     - The specification's count of gates enabled from ``cout_tready`` was
       stale, and the two signature gates are not forced on in reset.
     - low
     - The specification gives both, with the reason (the signature
       registers have no reset and must hold).
     - the specification's section "Test and clock gating"
   * - RS-8
     - Bit and byte order against zlib, and the example of 16 zero bytes
       (0xECBB4B55). A pipe with no words reads 0.
     - none found
     - none needed
     - model test ``test_signature.py`` against ``zlib.crc32`` on every
       case, and the bench's comparison after every job
   * - RS-9
     - A read while a job runs, and in the first ring cycle after done.
       The copy changes three ring cycles before done rises, while busy is
       high.
     - none found
     - none needed
     - bench: signatures read on every ring cycle of each job up to done,
       never going back once changed, and this job's values from done on
   * - RS-10
     - A disabled pipe, and back-to-back jobs.
     - none found
     - none needed
     - bench runs ``partial``, ``single``, ``stalls``, ``tagerr`` and
       ``rops``
   * - RS-11
     - A core reset in mid-job, and the first read after it ends.
     - none found
     - none needed
     - bench run ``resets``: the aborted job leaves the last completed job's
       values
   * - RS-12
     - A ring reset in mid-job and on the capture edge, and the first read
       after it ends.
     - none found
     - none needed
     - bench run ``resets``: 0 on the first served read and after the job
   * - RS-13
     - A core or ring reset in the release phase, and both resets together.
     - none found
     - none needed
     - unit testbench of the ring registers (acknowledge with a core reset,
       clear in a ring reset); the release-phase cases only in the review's
       harness
   * - RS-14
     - A ``cout_tready`` stall on the last word, and a word leaving in the
       cycle of the start pulse (not reachable).
     - none found
     - none needed
     - bench runs ``stalls``; unit testbench of the signature unit (start
       beside a beat)
   * - RS-15
     - Stability of the crossing: the core value is final at least two core
       cycles before the acknowledge and changes next at the start that the
       ring requests after its copy.
     - none found
     - none needed
     - assertion ``signature_held_to_start`` in every bench run, seen to fail
       on a copy that restarts the signature after the acknowledge
   * - RS-16
     - The core signatures have no reset. No unknown reaches a ring output,
       because the ring copies reset to 0 and are loaded only after a start.
     - none found
     - none needed
     - the four-state check on the patched RTL and on the ECO netlist
   * - RS-17
     - The ECO's read-data term ORs the addressed signature into the
       response register's data, which 1.1 loads with 0 for a read of 0x09 or
       0x0A.
     - none found
     - none needed
     - equivalence of the ECO netlist with the patched RTL's synthesis

Review of the release 1.4 start rules
-------------------------------------

The release 1.4 change (done cleared by every start on an idle block, ERROR
bit 5 for a refused start, ID revision 02) was reviewed before the ECO work,
against the specification, the interface and the change alone. The review
worked each case ring cycle by ring cycle. The change itself stayed as
proposed, and each finding became a rule in the interface's section
"Registers" with a test in the patched bench. The bench checks named below
run inside the ``resets``, ``ring`` and ``tagerr`` runs, in the groups
``start_rules``, ``reset_rules`` and ``error_edges``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - A start refused because the block is busy neither clears done nor
       sets bit 5, so done then rises for the running job, and software that
       reads neither busy nor ERROR still takes it for its own.
     - serious
     - Interface rule: a start while busy is refused with bit 3, and
       software reads ERROR after every start. Setting bit 5 on every refusal
       was not taken, because the change fixes bit 5 to refusals for a
       pending error.
     - start while a job runs: bit 3 set, bit 5 clear, done rises for the old
       job (``start_rules``)
   * - RR-2
     - The busy that a start finds is not defined in the cycle in which
       done rises, nor in the stale-acknowledge cycles after a ring reset.
     - moderate
     - A start is judged on the STATUS busy that a read in the same cycle
       returns. A start in the cycle in which done rises is a start while busy.
     - start in the cycle done rises (done 1, bit 3, no bit 5); start in the
       stale-acknowledge window gives ERROR 0x08, not 0x28
   * - RR-3
     - After a ring reset during a job, a new start can be completed by the
       acknowledge of the job that the reset cut off (a property of 1.3).
     - serious
     - No metal-only fix. Interface rule: after a ring reset during a job,
       software applies a core reset before the next start.
     - ring reset mid-job, core reset, new job completes with its own
       signatures (``reset_rules``)
   * - RR-4
     - Bit 5 blocks starts, so a driver that clears ERROR with the 1.3 mask
       0x1F stays locked out.
     - moderate
     - Interface rule: ERROR is cleared with the value read or with all
       ones. The change is visible to 1.3 drivers, as the release notes say.
     - write 0x1F leaves bit 5 and the next start is refused; 0x20 clears it
       and the start is accepted
   * - RR-5
     - After a refused start done stays 0, so a driver that polls only done
       never ends.
     - moderate
     - Interface rule: after a start, poll until done is 1 or ERROR is not 0.
     - after a refused start, done 0 and bit 5 read 1 in the next read
   * - RR-6
     - Whether bits set on the start's own edge (geometry, start during core
       reset, a core error arriving) count as "an error bit set" is open.
     - moderate
     - A start sees ERROR as registered before its edge. Bits set on that
       edge neither refuse it nor set bit 5.
     - ERROR exactly 0x10 and 0x04 for those refusals; a start beside an
       arriving core error is accepted with that error bit set
       (``error_edges``)
   * - RR-7
     - A core error and a clear of the same bit on one edge have no stated
       outcome.
     - moderate
     - The set wins, as the RTL already gives. Bit 5 cannot meet its clear,
       since a CONTROL and an ERROR write never reach the node in one cycle.
     - clear of a bit in the cycle its core error arrives reads 1 after
   * - RR-8
     - The outcome of a start after a core reset with no job, and bit 5 and
       done across a core reset, are not given.
     - moderate
     - A core reset alone sets no error bit and leaves bit 5 and done. A
       start counts as out of core reset from the first cycle in which STATUS
       bit 2 reads 0.
     - core reset with bit 5 set; start in the first cycle after the core
       reset ends, with and without a pending error
   * - RR-9
     - A spare flop on a gated clock leaf would miss its set or its clear.
     - moderate
     - The flop takes the ungated ring-clock leaf of the ring registers
       (``clknet_leaf_7_ring_clk``). Its reset is the synchronous ring reset
       through its data input, as for the other ring registers.
     - bit 5 set, cleared by a write of 0x20 and by a ring reset, on the ECO
       netlist in the sign-off command's gate-level runs
   * - RR-10
     - The ring scan chain becomes one flop longer, and patterns of 1.3
       no longer fit it.
     - minor
     - The integration notes give the new length and the flop's place in the
       chain.
     - scan shift check on the ECO layout with the ring chain one flop longer
   * - RR-11
     - The ID's revision field is not defined, and "every register resets
       to 0" would make a reset test expect ID 0.
     - minor
     - Bits 31:8 read 0x424C54 and bits 7:0 are the register-map revision
       (01 up to release 1.3, 02 from 1.4). ID is a constant and has no reset.
     - ID reads 0x424C5402 before and after a ring reset

Review of the 1.2 GHz grade plan
--------------------------------

The plan for the 1.2 GHz grade (specification, section "Speed grades") was
reviewed before any change to the design, against the requirements and the
specification alone. The reviewer recomputed the budgets, worked the cases
below through the plan, and found nothing that stops it. Each finding was
fixed in the specification or answered by a run of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The plan quoted the block's least hold, +8.7 ps at FF, without the
       input groups, which must each keep +10 ps at FF.
     - serious
     - The specification gives the sign-off hold of each input group at FF
       beside the block's least hold, which is an internal path and needs
       only to be 0 or more.
     - the sign-off timing of the 1.2 GHz grade, port hold by input group
   * - GR-2
     - Idle and partial-load shares fall as the clock rises, because leakage
       does not scale with it, so the 1.0 GHz grade binds them on a layout
       repaired for 0.832 ns.
     - moderate
     - Both grades are priced on the one layout at their own period, and the
       idle, partial and full-load figures of each stand in the records.
     - own check ``power_ratio`` of both grades in the final sign-off run
   * - GR-3
     - Candidates were dropped on the flow's slack, which differs from
       sign-off by a few picoseconds either way at margins of 9 to 11 ps.
     - moderate
     - The specification quotes the sign-off slack of each path that a
       dropped candidate relied on.
     - the sign-off timing of the 1.2 GHz grade
   * - GR-4
     - The grid change was argued from one point. Every spot above 2.50% in
       release 1.4 fails at 1.2 GHz, the new layout has more repair cells,
       and the new M6 pair sits over the read-return inputs' vias.
     - moderate
     - The drop is judged by sign-off on the new layout at 1.2 GHz with the
       scaled register-file estimates, on both rails, and the read-return
       inputs are timed again after the change.
     - sign-off ``ir`` of the 1.2 GHz grade before and after the strap pair;
       sign-off timing of the read-return group
   * - GR-5
     - A port register may sit 41.6 ps early, so the budget table gives the
       typical inside time, not the least.
     - minor
     - The specification states the least inside time as well.
     - sign-off port budgets and port-register offsets
   * - GR-6
     - 800 ps plus uncertainty and setup is more than 832 ps, so a
       ``set_max_delay`` on a same-clock path would accept a path that the
       cycle check fails.
     - minor
     - Every ``set_max_delay`` starts at a reset port or crosses between
       ``clk`` and ``ring_clk``, so none covers a same-clock path.
     - sign-off ``crossings`` and the constraint audit
   * - GR-7
     - The loop claim named only the encoder's stages.
     - minor
     - The specification gives the decoder's reconstruction and the encoder
       loop stage by stage.
     - the slack breakdown of the final layout
   * - GR-8
     - The span group's endpoints were named after a decoder round bias that
       the codec section does not define.
     - minor
     - They are the decoders' end-of-slice bias registers, loaded on each
       admitted span, and the specification names them so.
     - the slack breakdown of the first placement
   * - GR-9
     - The synchronizers lose 168 ps of resolution time at 0.832 ns.
     - minor
     - No change. Every crossing keeps two stages, and the kit gives no
       resolution constant, so no MTBF figure is claimed.
     - none (not computed)
   * - GR-10
     - Taking release 1.4's patch into the sources is a change since the
       freeze that the specification did not list.
     - minor
     - The section "RTL freeze" lists it as the fourth change.
     - ``make signoff`` from a clean checkout of the release commit

Review of the one-pipe derivative plan
--------------------------------------

The plan of the one-pipe derivative (specification, section "One-pipe
derivative") was reviewed before the specification and the RTL were changed.
The reviewer had the requirements, the derivative's plan and limits and the
project's records, and worked the cases through the RTL by reading. No
finding was graded serious, and five are medium. Where the plan and the
review disagreed, the review was followed, and the specification gives the
result. The smaller points of the review are kept as OP-9 to OP-13.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - The targets asked for setup of 0 or more at 1.0 ns in both modes. The
       ``shift`` mode puts 2.0 ns budgets on every port, so every scan port
       path would start about 1 ns negative.
     - medium
     - ``clk`` at 1.0 ns in ``func``, both clocks at 10 ns in ``shift``, as
       the derivative's limits give.
     - sign-off timing of ``signoff/blit_engine_1p.toml`` in both modes
   * - OP-2
     - An ID of 0x424C5412 breaks the register-map revision in bits 7:0. A
       release 1.5 driver would refuse the block, and any later revision
       0x10 to 0x1F would read as one pipe.
     - medium
     - ID stays 0x424C5402. PIPES bit 2 (ONE_PIPE) is read-only and reads 1
       in the derivative and 0 in the two-pipe block.
     - one-pipe testbench run ``id`` (ID and ONE_PIPE); the two-pipe netlist
       compared with release 1.5's
   * - OP-3
     - The cell ceiling of 90,000 admits the two-pipe netlist (84,907 to
       88,688 cells).
     - medium, not adopted
     - The ceiling stays at twice the planned size, because synthesis
       settings alone move the count by half (as DR-12). A two-pipe build
       has a 192-bit span port, which the derivative's pin plan refuses, and
       it would accept the starts that the derivative refuses.
     - ``make pin-contract-1p``; one-pipe testbench run ``absent_pipe``
   * - OP-4
     - The planned size rested on another synthesis. The 44,526 cells come
       from ``make one-pipe``, whose two-pipe count (84,907) is below the
       layout flow's 88,688, so the layout flow would give about 46,500.
     - medium
     - Planned size, outline and record come from the layout flow's
       synthesis of the derivative. The plan's 45,000 cells stand until then.
     - the derivative's first synthesis record in runs/
   * - OP-5
     - The outline arithmetic was wrong. The shared logic does not halve
       (about 9,500 um2 of cells, not 9,100), so a 19,700 um2 core would
       start near 55%, and 154 um of core plus the margin is a 158.3 um die,
       so 156 by 132 um is not 1.2:1.
     - medium
     - The two-pipe rule: die 1.2:1, the 2.16 um margin taken off, 53% at
       the start, rounded to row pairs and sites, about 162 by 135 um with
       the 24-word FIFO.
     - ``make check-floorplan-1p``; the die-area goal after the freeze
   * - OP-6
     - The partial-load target has no one-pipe counterpart. One pipe on a
       raster op against the same pipe blending reads about 94%, so no
       reading of the target comes near 45%.
     - medium, partly adopted
     - The specification says that the target is defined for two pipes, and
       the derivative reports the raster-op share as a figure. The two-pipe
       block's pending item stays. No acceptance by a customer is claimed.
     - own check ``power_ratio`` of the derivative, which reports the share
   * - OP-7
     - The reason given for refusing PIPES bit 1 was wrong. With 0b11 the
       router drops pipe 1's words with a tag error. The hang comes with
       0b10, where the job runs empty to done and ``cin_tready`` stays low
       under pipe 1's words.
     - minor
     - The rule stands with that reason: a start with PIPES bit 1 set is
       refused with the geometry error.
     - one-pipe testbench run ``absent_pipe`` (starts with 0b10 and 0b11,
       then a good job)
   * - OP-8
     - The number of scan chains was open.
     - minor
     - 16 core chains and the ring chain on ``scan_in[16]``, as in the
       two-pipe block.
     - ``make scan-shift`` on the derivative, through every chain
   * - OP-9
     - The extra M6 strap pair stood at a fixed 177.3 um, which lies
       outside a smaller core.
     - minor
     - The pair is placed from the core's top edge.
     - ``make check-floorplan-1p``; sign-off ``ir`` of the derivative
   * - OP-10
     - Macro placement and the pin plan could assume two pipes.
     - minor
     - Both are derived from the derivative's core by query, and the
       two-pipe build keeps its own pin plan.
     - ``make pin-contract-1p``; ``make check-floorplan-1p``
   * - OP-11
     - The static drop did not say what share of the chip's budget the
       block takes.
     - minor
     - The specification states it as for the two-pipe block: the block's
       drop is part of the chip's 3%, and the chip's grid gets the rest.
     - sign-off ``ir`` of the derivative
   * - OP-12
     - The interface did not say which error an absent-pipe start reports.
     - minor
     - It reports the same geometry error as a bad W or H, in the same
       place of the start rules.
     - one-pipe testbench run ``absent_pipe``
   * - OP-13
     - The input FIFO depth was taken over from two pipes, whose lead one
       pipe does not have.
     - minor
     - The depth is derived again from the FIFO rule for one pipe: 6 words.
     - throughput goal ``bench_px_per_kcycle`` of at least 2,985 in the
       one-pipe workload run

At the derivative's first full pass (*One-pipe derivative: first synthesis,
outline and first full pass*) every row was covered as listed, and each
passed: sign-off timing +37.4 ps in ``func`` and +655.1 ps in ``shift`` at SS
(OP-1); the ``id`` and ``absent_pipe`` runs, and the two-pipe netlist equal to
release 1.5's byte for byte (OP-2, OP-7, OP-12); the pin contract with 1,088
pins and 27 supply shapes (OP-3, OP-10); 40,949 synthesized cells (OP-4); an
outline of 148.392 by 123.660 um at 52.9%, the floorplan check and, after the
freeze, the die-area goal (OP-5); a raster-op share of 95.2% (OP-6); 17 of 17
chains shifting (OP-8); the M6 pair at 117.9 um and a static drop of 1.50%
(OP-9, OP-11); and 2,994 pixels per 1,000 cycles (OP-13).
