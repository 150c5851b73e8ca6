.. ----------------------------------------------------------------------------
.. spec.rst  Shandong-PRACH block specification
.. ----------------------------------------------------------------------------

============================
Shandong-PRACH specification
============================

1 Overview
==========

Shandong-PRACH detects PRACH preambles for a macro-cell uplink. It takes
long-preamble delay profiles from the FFT engine of the chip, already correlated
with the root sequence, and adds their power non-coherently over up to 16
antennas and 4 repetitions. Window energies are then compared against a
threshold that scales with an order-statistic estimate of the noise floor. For
each of 64 signatures the block reports whether a preamble is present, with its
energy and timing advance.

The block has two levels. The occasion partition ``prach_occ`` processes one
PRACH occasion at a time and is placed four times, as ``u_occ0`` to ``u_occ3``
from west to east. The top ``prach_top`` routes the four sample ports of the
FFT engine to the partitions, merges their reports onto one AXI4-Stream port,
and holds the threshold and zone table and the APB registers.

Revision A supports the unrestricted and the type-A restricted preamble sets.
Revision B adds the type-B set in the same outline and pins (section 10). The
ports and registers are specified in the interface specification. Release 1.1
adds saturation flags and an overload interrupt to both revisions (section
13), and release 1.2 adds spare cells (section 14). Release 1.3 mends the
top's sample ports, report merger and APB bridge (sections 3.1, 3.2 and
3.4), and both levels of both revisions are laid out anew with all of it.

The main figures are listed below. A figure marked as an estimate is replaced
by the measured one when the implementation reaches it.

=================================  ============================================================
Figure                             Value
=================================  ============================================================
Core clock ``clk``                 1.0 GHz at SS, 0.63 V, 100 C
APB clock ``pclk``                 200 MHz, asynchronous to ``clk``
Scan shift                         100 MHz on both clocks
Profile                            1,024 bins in 512 beats of two bins
Profiles per occasion              1 to 64 (antennas x repetitions)
Signatures                         64
Occasion time                      at most 35,000 ``clk`` cycles, measured figures in section 4
Sorter depth ``SORT_DEPTH``        32, set at the first synthesis (even values from 32 to 96 allowed)
Macros                             27, of which 24 are in the partitions
Cells                              about 25,000 per partition and 12,000 at the top, estimate
Partition core                     63.072 um x 125.280 um
Top outline                        327.94 um x 173.88 um (die)
SLVT share                         at most 35% of the cells at each level
Static IR drop                     at most 3% per rail
=================================  ============================================================

2 Function of the partition
===========================

2.1 Phases
----------

A partition runs one occasion at a time through the phases below. An arm
captures all ``cfg_`` fields, and the whole occasion runs with one
configuration. The rules for arm, abort and framing at the partition ports
are given in the interface specification, sections 3 and 7.

==========  ======================================================================
Phase       Work
==========  ======================================================================
IDLE        Waits for an arm.
ACCUM       Adds the P profiles of the occasion into the accumulator, one beat a cycle.
DRAIN       Lets the last beat leave the input stage and the read-add-write pipeline.
WINDOW      Reads the accumulator once in bin order, writes window energies and peaks, and inserts noise windows into the sorter.
NOISE       Registers the noise floor after the last insertion has settled.
DETECT      Tests the 64 signatures in order and queues a word for each detection.
ABORT       Entered on an abort in any phase from ACCUM to DETECT. Waits until the accumulator's pipeline has drained and every table response in flight has returned.
SUMMARY     Queues the summary word and waits until it has been accepted.
==========  ======================================================================

The number of profiles is P = A x R, with A = ``cfg_antennas`` + 1 antennas and
R = ``cfg_repetitions`` + 1 repetitions. Profiles arrive antenna first, so
profile k carries repetition k / A and antenna k mod A.

2.2 Input stage
---------------

A beat carries two bins, and ``occ_input`` computes their power in two lanes of
three pipeline stages. For a bin with signed 16-bit parts I and Q the power is
I\ :sup:`2` + Q\ :sup:`2`, shifted right by ``cfg_input_shift`` and saturated
to 24 bits (0xFFFFFF).

2.3 Accumulator and bank mapping
--------------------------------

``occ_accum`` holds the 1,024 bins of 32 bits in four two-port 128x64 banks.
Beat b of a profile goes to bank b[8:7] and row b[6:0] as the word
{bin 2b+1, bin 2b}, with bin 2b in bits 31:0. The first profile of an occasion
writes its power without adding. Each later profile reads the word, adds its
two powers and writes the sums back, one word a cycle.

A word is normally read again 512 beats later, far beyond the read-add-write
pipeline of 4 to 6 cycles. After an early ``tlast`` a profile can be as short as
one beat, so a row can return within 3 beats. Such a read takes the sum that is
still in flight instead of the macro output, which keeps the result exact. Read
and write data are registered beside the macro pins, which keeps the 64-bit read
and write buses of all banks busy in each cycle. In the WINDOW phase the
accumulator is read once in bin order, one word (two bins) a cycle.

2.4 Window unit
---------------

``occ_window`` forms two sets of windows in one pass over the accumulator. In
the formulas below S is the sum of a window's accumulated bins, and ``>>`` is a
logical right shift.

Signature window s (0 to 63) covers bins 16s to 16s + 15. Its energy and peak
are written to the energy buffer and the peak buffer at address s:

* energy(s) = min(S(s) >> ``cfg_window_shift``, 2\ :sup:`28` - 1).
* The peak is the largest bin of the window, compared at the full 32 bits. A
  tie goes to the lowest offset. The buffer stores {offset[3:0], value[23:0]}
  with value = bin >> ceil(log2 P).

The peak shift is 0 for P = 1, 1 for P = 2, 2 for P = 3 or 4, 3 for P = 5 to 8,
and so on up to 6 for P = 33 to 64. Each bin is at most P x (2\ :sup:`24` - 1),
so the scaled value fits 24 bits, and peaks of different windows stay
comparable within one occasion. The buffer keeps the low 24 bits of the scaled
value. Only stale bins left in profile 0 by an early ``tlast`` can exceed them,
and that occasion carries the early-tlast flag.

Noise window j (0 to ``SORT_DEPTH`` - 1) covers W bins starting at bin jW, with
W = 2 x floor(512 / ``SORT_DEPTH``). Bins from ``SORT_DEPTH`` x W upward are
left out of the noise estimate. The energy of a noise window is normalized to
16 bins and inserted into the sorter as the window completes:

* N(j) = min((S(j) x M) >> (12 + ``cfg_window_shift``), 2\ :sup:`28` - 1)
* M = round(16 x 4096 / W)

The window width follows the sorter depth as shown below. For ``SORT_DEPTH``
from 58 to 64 the width is 16 bins, and the sorter takes the signature window
energy(j) directly. This equals N(j) with M = 4,096.

===============  ========  ===========  ======
``SORT_DEPTH``   W (bins)  Bins used    M
===============  ========  ===========  ======
32               32        1,024        2,048
48               20        960          3,277
64               16        1,024        4,096
80               12        960          5,461
96               10        960          6,554
===============  ========  ===========  ======

2.5 Sorter
----------

``occ_sort`` keeps ``SORT_DEPTH`` entries of 28 bits in ascending order, entry 0
being the smallest. All entries are all ones at the start of an occasion. It
takes one insertion a cycle in two steps. The new value is first registered in
one copy for each group of up to 8 entries. In the next cycle each entry
compares new < entry (28-bit unsigned) and loads its lower neighbour, the new
value, or its present value. Because the compare is strict, a value equal to an
entry is placed after it. The broadcast and the compare-and-shift each have a
full cycle, and there is no multicycle path.

The noise floor is entry min(``cfg_noise_rank``, ``SORT_DEPTH`` - 1), registered
after the last insertion has settled. Each group of 8 entries has a clock
gate, enabled for an insertion or the clear at arm.

2.6 Detector and window combining
---------------------------------

``occ_detect`` handles the signatures s = 0 to 63 in order. For each it reads
table entry s through the table port, with at most 2 requests in flight. The
first request is made two cycles after the DETECT phase begins and none is
made before. The window pass lies between, so the first request comes more
than 512 cycles after the occasion's last beat reaches the partition (about
530 at ``SORT_DEPTH`` = 32). The table entry has the fields below.

==========  =============  ===============================================================
Bits        Field          Meaning
==========  =============  ===============================================================
27:26       reserved       Stored and read back, unused.
25          enable         0 skips the signature, and no word is sent for it.
24:20       mask           Bit k set leaves out window wk. Used only by type B (section 10.3).
19:18       set type       Selects the windows, as listed below.
17:12       d              Doppler offset in windows (0 to 63).
11:0        scale          Threshold factor, unsigned with 8 fraction bits.
==========  =============  ===============================================================

The set type selects the windows that are combined, as listed below. Window
numbers are taken modulo 64, and the position k of window wk in the
order is its window code. Code 2 is reserved in revision A and treated there
as unrestricted.

====  =================================  ===============  ==================================================
Code  Revision A                         Revision B       Windows in order
====  =================================  ===============  ==================================================
0     unrestricted                       unrestricted     w0 = s
1     type A                             type A           w0, w1 = s + d, w2 = s - d
2     reserved, treated as unrestricted  type B           w0, w1, w2, w3 = s + 2d, w4 = s - 2d
3     unrestricted                       unrestricted     w0
====  =================================  ===============  ==================================================

A window whose number equals that of an earlier window in the order is
skipped, so no window is counted twice. Skipping depends on d alone. Type A
skips a window only at d = 0 and 32, and type B only at d = 0, 16, 32 and 48,
as listed below. Every other d gives three distinct windows for type A and
five for type B.

=====  ===========================  =====================================  ===============
d      Type A, after skipping       Type B, after skipping                 Type B, skipped
=====  ===========================  =====================================  ===============
0      s                            s                                      w1 to w4
16     s, s + 16, s - 16            s, s + 16, s - 16, s + 32              w4
32     s, s + 32                    s, s + 32                              w2, w3, w4
48     s, s + 48, s + 16            s, s + 48, s + 16, s + 32              w4
=====  ===========================  =====================================  ===============

The taken windows of a signature are the windows left after skipping and,
for a type-B entry, after the mask (section 10.3). Only taken windows are
read, combined and compared, so a skipped or masked window is never read. The
energy buffer and the peak buffer are read in parallel at the same address,
one taken window a cycle. A disabled entry, and one with no taken window, takes
one cycle without a read. Revision A makes 1 to 3 reads for a signature and
type B up to 5.

The table port also sets a pace. Entry k + 2 can be used at the earliest
L + 3 cycles after entry k, L being the cycles from a request's acceptance to
its response at the partition pins. The 3 cycles are the one that raises the
next request and the two registers that take the response into the detector's
queue. A signature therefore takes on average the larger of its read count (at
least 1) and (L + 3) / 2 cycles. Section 3.3 gives L at the top, and section
10.7 the detection times that follow.

2.7 Threshold test
------------------

The combined energy C is the sum of the taken windows' energies. A signature is
detected when C x 256 > scale x noise floor, compared unsigned at full width.

2.8 Peak choice and timing advance
----------------------------------

Among the taken windows the detector picks the one with the largest stored
peak value. A tie goes to the taken window that comes first in the order w0,
w1, w2, w3, w4. The timing advance is the stored offset of that window's peak,
for a shifted window as well. The window code that the detection word reports
in each revision is given in section 10.4.

2.9 Report and summary words
----------------------------

``occ_report`` queues words in a 4-entry output buffer and the detector stalls
while it is full. Words leave in signature order with the summary word last,
and ``rpt_tlast`` is high with the summary word and no other. Both words are 44
bits wide. The detection word is laid out as follows.

=======  ================  ===========================================================
Bits     Field             Meaning
=======  ================  ===========================================================
43:41    window code       Code of the chosen window (section 10.4)
40:35    signature         s
34:31    timing advance    Offset of the chosen peak in its window
30:0     combined energy   C
=======  ================  ===========================================================

The summary word ends each occasion, aborted ones included. It is laid out as
follows.

=======  ================  ===========================================================
Bits     Field             Meaning
=======  ================  ===========================================================
43:41    window code       7, the summary code of section 10.4
40:34    detections        Number of detection words sent before the summary word
33:28    flags             [0] aborted, [1] early tlast, [2] missing tlast, [3] tag mismatch, [4] power saturated and
                           [5] energy saturated (release 1.1, section 13; 0 in release 1.0)
27:0     noise floor       The registered noise floor, or 0 if an abort came before the detection phase
=======  ================  ===========================================================

2.10 Widths
-----------

The widths along the datapath follow from the 16-bit input and from at most 64
profiles, as derived below.

=================================  =====  ==================================================
Quantity                           Bits   Bound
=================================  =====  ==================================================
I\ :sup:`2` + Q\ :sup:`2`          32     2 x (-32768)\ :sup:`2` = 2\ :sup:`31`
Bin power after shift              24     saturated to 2\ :sup:`24` - 1
Accumulated bin                    32     64 x (2\ :sup:`24` - 1) < 2\ :sup:`30`, never overflows
Signature window sum               36     16 words of 32 bits. The real bound is 16 x 2\ :sup:`30` = 2\ :sup:`34`
Noise window sum                   35     W x 2\ :sup:`30` with W at most 32
Noise product S x M                47     2\ :sup:`30` x W x M, and W x M is at most 65,552
Window energy and noise floor      28     saturated to 2\ :sup:`28` - 1
Stored peak value                  24     P x (2\ :sup:`24` - 1) >> ceil(log2 P) < 2\ :sup:`24`
Combined energy C                  31     5 x (2\ :sup:`28` - 1) < 2\ :sup:`31`, and 3 windows < 2\ :sup:`30`
C x 256                            39     C < 2\ :sup:`31`
scale x noise floor                40     2\ :sup:`12` x 2\ :sup:`28`
Detection count                    7      at most 64
=================================  =====  ==================================================

3 Function of the top
=====================

3.1 Crossbar
------------

``top_xbar`` connects the four sample ports to the four partitions. Each port
has an input register slice of two beats with ``tready`` from a flop, a framer
that applies the partition's framing rules, and a grant state. Each partition
has a register slice at its input. A port forwards to at most one partition at
a time, and a partition takes beats from at most one port. The destination of a
beat is its ``tuser[7:6]``. At one beat a cycle a beat reaches the partition's
``in_`` pins 2 cycles after it is accepted at the sample port, and the first
beat of an occasion 4 cycles after.

What a port does with the beat at its head depends on its state, as listed
below. A head beat starts a profile when the port's framer is at beat 0.

+--------------------------------+----------------------------------------------------------------+
| Port state and head beat       | Action                                                         |
+================================+================================================================+
| No grant, head beat starts a   | Waits, with the beat held in the slice, until the destination  |
| profile with repetition 0 and  | is armed and not held. The port is then granted that           |
| antenna 0                      | partition.                                                     |
+--------------------------------+----------------------------------------------------------------+
| No grant, head beat starts a   | Frames a stray profile as an occasion with P = 1 and discards  |
| profile with any other tag     | it to its end (``tlast`` or its 512th beat). Discarded beats   |
|                                | are accepted and not forwarded. One stray-profile error is     |
|                                | counted at its first beat, for the destination.                |
+--------------------------------+----------------------------------------------------------------+
| No grant, head beat carries    | Drops the beat, with no error, up to and including one with    |
| the tag of a profile that      | ``tlast``. The tag (``tuser[5:0]``) is compared alone,         |
| ended at its 512th beat        | whatever the destination bits. A beat with another tag ends    |
| without ``tlast``              | the drop and is taken as a new head beat. A beat with          |
|                                | repetition 0 and antenna 0 also ends the drop, and starts a    |
|                                | profile, while the partition that its ``tuser[7:6]`` names is  |
|                                | armed.                                                         |
+--------------------------------+----------------------------------------------------------------+
| Granted                        | Forwards every beat to the held partition, including beats     |
|                                | that the framers discard after a missing ``tlast``. The grant  |
|                                | closes as the occasion's last beat is forwarded.               |
+--------------------------------+----------------------------------------------------------------+
| Discarding after an abort      | Discards beats up to and including the next beat that ends a   |
|                                | profile as the port's framer frames it (``tlast`` or the 512th |
|                                | beat), then has no grant. Between profiles this is the whole   |
|                                | next profile, but the discard ends, leaving the beat at the    |
|                                | head, before a profile that starts with repetition 0 and       |
|                                | antenna 0. If no beat of the aborted occasion has been         |
|                                | forwarded, its own profile 0 is discarded.                     |
|                                |                                                                |
|                                | A tail discarded after a missing ``tlast`` ends no profile, so |
|                                | the discard runs to the end of the profile after the tail. A   |
|                                | tail of profile 0 ends the discard, and starts a profile,      |
|                                | while the partition that its ``tuser[7:6]`` names is armed.    |
+--------------------------------+----------------------------------------------------------------+

A port discards or drops one beat a cycle, and the first beat of a stray
profile takes three cycles.

The tail of a profile 0 carries the tag with which every occasion starts, so an
occasion that reaches the port before its partition is armed is dropped as that
tail, with no error, up to its first ``tlast``. Its later profiles are then
stray profiles, and with P = 1 the whole occasion is lost and the arm takes the
next one. When the arm comes while profile 0 is being dropped, the beat at the
head starts the occasion, which is reported with the early-tlast flag.

A partition is armed from an accepted arm until a port is granted it or it is
aborted. It is held from the grant until the grant's last beat or an abort.
Each arm therefore admits exactly one grant. When several ports want the same
partition in one cycle, the lowest port number wins and the others keep
waiting. A waiting head beat stops the whole port, because beats of one port
leave in order.

While a port holds a partition, its framer counts profile ends with P from the
partition's active configuration. The grant closes with the occasion's last
beat, and no beat of a following occasion can enter the slice of the
partition. All beats of the occasion go to the held partition, whatever their
destination field. The port forwards the discard tail after a missing
``tlast`` inside the occasion, and the partition's own framer discards it, so
both framers end the occasion on the same beat. The partition applies no
discard after its last profile. There the port drops the tail itself, as
listed above, and the same holds after a stray profile or an abort discard
that ends at a 512th beat.

Every abort empties the partition's input slice. When software aborts a held
partition, its port also discards as listed above, one framing error is
counted, and the port is released. The crossbar registers the abort before the
port sees it. An abort that the port sees in the cycle in which it forwards
the grant's last beat releases the port without a discard and is counted, and
the emptied slice drops that beat. One that comes later finds the partition
no longer held and is not counted. The remaining profiles of an aborted
occasion carry tags other than repetition 0 and antenna 0. They are discarded
as stray profiles and do not reach the partition when it is armed again.

3.2 Report merger
-----------------

``top_rptmerge`` takes words from the four partitions in round robin, one word
at a time, into a 63-entry FIFO of 46-bit words {partition[1:0], word[43:0]}.
The FIFO is split into two single-port 32x46 banks holding the even and the odd
entries. A pushed word is registered beside the banks and written in the next
cycle, and only written words can be read. When a write and a read need the
same bank in one cycle, the write wins and the read retries in the next cycle.
A 2-entry prefetch behind the banks hides these retries from the output
register, which drives the AXI4-Stream port. The FIFO takes one word less than
the banks hold, because at 64 words the word pushed after a read of a full FIFO
would be written into the slot just read, in the bank of the read due in that
cycle, and one read in three would retry. Words of one partition stay in order.
A word that enters an empty merger reaches ``rpt_tvalid`` about 6 cycles later.
The report buses of ``u_occ0`` and ``u_occ1`` pass one register slice in the
north strip, so their words reach the merger one cycle later than those of
``u_occ2`` and ``u_occ3``.

The top's ``rpt_tlast`` is derived from word code 7, and the partitions'
``sts_done`` and ``rpt_tlast`` are not used. The done interrupt, the occasion
count and LAST_p are all updated in the cycle in which a summary word is
written into its bank, the cycle after the merger takes it.

3.3 Threshold and zone table
----------------------------

``top_thrtab`` holds the 64 table entries in one single-port 64x28 macro and
makes one access a cycle. APB has priority, and the partitions share the
remaining cycles in round robin. Accesses take effect in the order in which
they win this arbiter, so a partition read that wins before an APB write to the
same entry returns the old value. In one cycle the APB write goes first.
Responses go out on one 28-bit data bus shared by the partitions, with a
separate ``thr_rvalid`` for each.

The latency L from ``thr_req`` and ``thr_ready`` high to ``thr_rvalid`` at the
partition pins is 3 + w cycles for ``u_occ2`` and ``u_occ3`` and 5 + w cycles
for ``u_occ0`` and ``u_occ1``. For the two west partitions the request passes a
register slice and the response a ``top_stage`` register in the north strip.
w is the wait of the request in the table arbiter, 0 to 3 cycles in round robin
and one more for each APB access that meets it. A partition's request first
enters a register slice whose flop drives ``thr_ready``. It falls only while
the slice holds both of the partition's requests, when the partition has no
further request to make, so a wait shows in the latency and not at
``thr_ready``.

The table is not reset and keeps its contents through a reset. Its contents
are undefined after power-up.

3.4 APB bridge
--------------

``top_apb`` is an APB slave on ``pclk``. It passes each transfer to the core by
a four-phase request and acknowledge, with a 2-flop ``lib_sync`` synchronizer
each way. Address, write data and direction are held stable while the request
is high, and read data is held stable while the acknowledge is high. The bridge
sees the core reset through a 2-flop reset synchronizer on ``pclk``, whose
input is tied high and which ``rst_n`` clears asynchronously, followed by a
2-flop ``lib_sync``. The reset synchronizer's output falls at any point of a
``pclk`` period, and the ``lib_sync`` passes both of its edges to every flop
of the bridge at one ``pclk`` edge. The bridge therefore sees a core reset at
the second or third ``pclk`` edge after ``rst_n`` falls, and its end at the
fourth or fifth edge after ``rst_n`` rises. The ``pclk`` edges at which a
transfer ends around a core reset are given in the interface specification,
section 9.2.

A transfer starts on ``psel`` in either phase, because its setup phase can fall
in the cycles in which the APB reset synchronizer still holds the bridge. A new
request is raised only while the acknowledge is low, because a ``presetn``
alone can leave the core side in mid-handshake.

3.5 Registers
-------------

``top_regs`` holds the register file on ``clk``. Its groups are listed below,
and the full map is in the interface specification, section 6.

========================  ===============================================================
Registers                 Purpose
========================  ===============================================================
ID                        Identity, ``SORT_DEPTH`` and revision
CONTROL                   Arm and abort strobes for each partition
STATUS                    Busy and held state of each partition
IRQ_STATUS, IRQ_ENABLE    Done, framing-error and (release 1.1) overload events, and the ``irq`` enables
CFG_p                     Shadow configuration of partition p, copied to its active configuration at arm
COUNT_p, LAST_p           Occasion and framing-error counts, and the last summary of partition p
TABLE[s]                  Access to the 64 threshold and zone table entries
========================  ===============================================================

3.6 Resets
----------

``top_reset`` holds the reset synchronizers of both clocks and the reset stage
of the top, with a register of its own for each partition. The tree and the minimum lengths are derived in section 6.2, and
what each reset does at the ports is given in the interface specification,
section 9.

4 Throughput
============

An occasion must complete within 35,000 ``clk`` cycles, counted from its first
accepted sample beat to its summary word on the report stream. The figures
below hold for 64 profiles at one beat a cycle.

With ``SORT_DEPTH`` = 32 the partition testbench's workload run measures 33,477
cycles for a partition alone. The phase split below was measured in the same
run at ``SORT_DEPTH`` = 64, where it took 33,475 cycles. It counts from the
cycle of the first accepted beat to the cycle in which its
summary word is accepted. The run keeps ``rpt_tready`` high and answers each
table request 2 cycles after acceptance. The phases of that occasion take the
cycles listed below.

======================  =============  ====================================================================
Phase                   Cycles         Work
======================  =============  ====================================================================
Accumulate              32,768         64 profiles x 512 beats at one beat a cycle
Drain                   4              Partition input register, input stage and read-add-write
Window pass             520            512 accumulator reads at two bins a cycle, plus the window pipeline
Noise floor             2              Last insertion settles, rank entry registered
Detection               180            64 signatures of the run's table, 1 to 3 buffer reads each
Summary                 1              Summary word queued, accepted in the next cycle
Total                   33,475         1,525 cycles (4.4%) below 35,000
======================  =============  ====================================================================

At ``SORT_DEPTH`` = 32 the noise windows are scaled, which adds two pipeline
cycles to the window pass (522 cycles) and accounts for the two cycles between
the runs.

The top testbench's workload run arms all four partitions together and drives
every sample port at full rate with ``rpt_tready`` high. With ``SORT_DEPTH`` =
32 its slowest partition takes 33,583 cycles from the first beat accepted at
its sample port to its summary word accepted on the report stream, 1,417
cycles (4.0%) below 35,000. The 106 cycles over the partition alone come from the crossbar and
merger latencies of section 3 and from detection, where four partitions share
one table access a cycle at the longer table latencies of the top.

Section 10.7 bounds the detection time of a full table at the top's table
latencies for both revisions, and the occasion stays below 35,000 cycles with
that bound. The report stream carries one word a cycle,
and four partitions produce at most 256 detection words and four summary words
for each occasion. APB takes a table cycle at most once in several ``pclk``
periods and does not change the figures.

5 Memories
==========

The block uses 27 macros from the kit, as listed below. Each sits behind a
wrapper (``mem_tp128x64``, ``mem_sp64x28``, ``mem_sp32x46``) with the kit's pin
names inside and the project's names outside. Read data is valid in the cycle
after the read enable. The kit has no usable simulation model of these macros,
so ``rtl/models`` holds one for each.

===========================  ======================  =============  =========  ===  =====
Use                          Macro                   Size (um)      Partition  Top  Total
===========================  ======================  =============  =========  ===  =====
Accumulator banks            fakeregfile_128x64      8.36 x 33.60   4               16
Energy and peak buffers      fakeram7_64x28          14.63 x 6.00   2               8
Report buffers               fakeram_32x46           6.08 x 11.20              2    2
Threshold and zone table     fakeram7_64x28          14.63 x 6.00              1    1
Total                                                               6          3    27
===========================  ======================  =============  =========  ===  =====

The macros cover 1,299 um\ :sup:`2` in each partition and 224 um\ :sup:`2` at
the top. Their Liberty views are characterized only at a typical corner, so
timing through them at SS and FF is an estimate (section 9).

6 Clocks, resets and scan
=========================

6.1 Clocks
----------

The block has two clocks and two modes, as listed below. ``scan_en`` is 0 in
``func`` and 1 in ``shift``. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes.

=========  ==============  ==============  =============================================
Clock      ``func``        ``shift``       Reaches
=========  ==============  ==============  =============================================
``clk``    1.000 ns        10.000 ns       Both levels, all logic but the bridge's APB half
``pclk``   5.000 ns        10.000 ns       The APB half of the bridge and the ``irq`` flop
=========  ==============  ==============  =============================================

The clock tree of the top reaches the ``clk`` pin of each partition early by
the insertion delay of the partition, taken from its timing model. Registers on
both sides of the boundary are then clocked at about the same time. Macro clock
pins are on the register tree.

The structure of the top's ``clk`` tree follows the floorplan, as listed
below. The registers of the top lie only in the south strip, the north strip
and the east column, which a partition's height keeps apart, so each region
has a tree of its own.

=================================  ==========================================================================
Branch                             Structure
=================================  ==========================================================================
Regional trees                     One tree each for the south strip, the north strip and the east column, from a root at the region's centre, fed from the port by a driver buffer
Region balance                     Delay buffers in front of the faster regions' drivers, until the regions' mean arrivals lie within 10 ps at SS
Partition trunk                    Repeaters every 40 um along the south strip from the port, one buffer beside each partition's ``clk`` pin
Insertion balance                  Delay buffers between the port and the region drivers, until the registers' mean arrival lies one partition insertion delay after the latest partition pin, and delay buffers ahead of a partition's pin buffer where it is then early by more than 10 ps
Macros                             A buffer beside each macro, hung on the tree net of its own clock that arrives nearest 40 ps ahead of the earliest register
=================================  ==========================================================================

The insertion delay of a partition is the mean arrival at its registers that
each session of the partition's views writes beside its Liberty model (232 ps
at SS and 141 ps at FF in the present partition).

``clk`` and ``pclk`` are asynchronous. Each crossing goes through a
``lib_sync`` synchronizer (request, acknowledge, interrupt), or through the
core-ready reset synchronizer and the ``lib_sync`` behind it (core reset), or
is data qualified by a ``lib_sync`` synchronizer and held stable meanwhile
(address, write data, direction, read data). The
qualified paths are bounded with ``set_max_delay -ignore_clock_latency`` of one
``clk`` period (1.0 ns) and ``set_false_path -hold``. The bound is safe because
the receiving side samples the data at least two of its clock cycles after the
data became stable. There are no clock groups.

6.2 Reset tree
--------------

``rst_n`` asserts asynchronously into a 2-flop ``lib_reset_sync`` on ``clk``.
Its output passes one pipeline stage at the top and one more inside each
partition. The stage at the top is five registers on the same input:
``top_rst_n`` for the top's control logic, and one for the ``rst_n`` pin of
each partition, placed near that pin. ``presetn``
asserts asynchronously into a second 2-flop synchronizer, on ``pclk``, and
resets only the APB half of the bridge. A third 2-flop synchronizer on
``pclk``, with its input tied high, is cleared asynchronously by ``rst_n``
itself, and a 2-flop ``lib_sync`` behind it gives the bridge its core-ready
flag. Datapath registers have no reset, and control registers reset
synchronously. Only the three reset synchronizers use an asynchronous clear.

After ``rst_n`` rises, the synchronizer releases on the second or third ``clk``
edge and the stage of the top on the next. The control logic of the top then
runs from the fourth or fifth edge and the partitions from one edge later. The
core-ready flag reaches the bridge on the fourth or fifth ``pclk`` edge. The
bridge raises a request one ``pclk`` edge later at the earliest, and the
request needs two ``clk`` edges to reach the core. No request arrives before 4
``pclk`` periods and one ``clk`` period have passed, so at the nominal clocks
the core already runs. A request that arrives while the core is still leaving
reset waits on the core side until the core runs.

A reset must last long enough to reach all control registers and to flush the
synchronizers that have no reset of their own. The items that set the minimum
lengths are listed below, with T\ :sub:`c` and T\ :sub:`p` the ``clk`` and
``pclk`` periods.

=============  ================================  ==========================================================================
Reset          Time from assertion               Item
=============  ================================  ==========================================================================
``rst_n``      3 T\ :sub:`c`                     Reset reaches all control registers through the synchronizer and two stages
``rst_n``      4 T\ :sub:`p` + 3 T\ :sub:`c`      Bridge sees the core reset and drops its request, and the low request passes the ``clk`` synchronizer
``rst_n``      2 T\ :sub:`c` + 3 T\ :sub:`p`      Acknowledge resets, and the low acknowledge passes the ``pclk`` synchronizer
``presetn``    4 T\ :sub:`p`                     Bridge registers reset, ``pclk`` acknowledge and interrupt synchronizers flushed
=============  ================================  ==========================================================================

Each synchronizer is counted with one extra edge for metastability. The
longest ``rst_n`` item is 4 T\ :sub:`p` + 3 T\ :sub:`c` (23 ns at the nominal
clocks). Requiring both 5 T\ :sub:`p` and 16 T\ :sub:`c` covers it at any
ratio of the clocks, because 5 T\ :sub:`p` covers it when T\ :sub:`p` is at
least 3 T\ :sub:`c`, and 16 T\ :sub:`c` covers it otherwise. At the nominal
clocks the binding bound is 5 ``pclk`` periods (25 ns). The minimum lengths
themselves are stated in the interface specification, section 9.3.

6.3 Scan
--------

Scan is mux-D. After synthesis a script of the project swaps each plain flop for
an ``SDFH`` scan flop and stitches the chains. The scan flop has only a ``QN``
output, so each stage inverts along the chain, and a bit shifted through a
chain of odd length leaves inverted. No scan flop has an asynchronous reset, so
the three reset synchronizers stay out of the chains.

The chains are listed below. No chain mixes clocks, and no chain ends on the
first stage of a synchronizer.

=======================  ============================  =================================
Chains                   Contents                      Ports at the top
=======================  ============================  =================================
4 per partition          Flops of partition p          ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
1 top ``clk`` chain      Top flops on ``clk``          ``scan_in[16]``, ``scan_out[16]``
1 top ``pclk`` chain     Top flops on ``pclk``         ``scan_in[17]``, ``scan_out[17]``
=======================  ============================  =================================

In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread. The chains
exist only in the netlist after the scan step.

6.4 Clock gates
---------------

Clock gates are ``ICGx1`` cells behind ``lib_clock_gate``. Their test enable is
``scan_en``, which opens all gates in ``shift``. The sorter has one gate for
each group of 8 entries.

7 Floorplan
===========

7.1 Partition outline
---------------------

Starting utilization is the standard-cell area, scan flops included, over the
core area less the macro area. The core of the partition is sized for 50% in
revision A, and the same outline then holds revision B at about 54%. The
derivation is shown below.

=============================================  ==================================================
Item                                           Value
=============================================  ==================================================
Cells, revision A                              25,796 at ``SORT_DEPTH`` 32, first synthesis
Standard-cell area after the scan swap         3,310 um\ :sup:`2`
Macro area (4 banks, 2 buffers)                1,299 um\ :sup:`2`
Core less macros at 50%                        6,620 um\ :sup:`2`
Core area                                      7,919 um\ :sup:`2`
Core outline                                   63.072 um x 125.280 um (7,902 um\ :sup:`2`)
Die outline                                    64.800 um x 127.440 um
Utilization, revision A                        50.1%
Standard-cell area, revision B (2,000 more)    about 3,560 um\ :sup:`2`, estimate
Utilization, revision B                        about 54%, estimate
=============================================  ==================================================

The core is a whole number of sites (0.054 um) and rows (0.270 um), and its
origin lies 0.864 um and 1.080 um inside the die, so that macro origins on a
0.432 um by 2.160 um grid sit on the site, row and M4 track grids. A width of
half the height keeps the top near 2:1.

The outline is fixed at RTL freeze from the first synthesis and then stays for
both revisions.

7.2 Partition placement
-----------------------

Data flows from south to north. The input stage and the accumulator fill the
south part, and the window unit, sorter, detector and the two buffers fill the
north part. The four banks stand in two columns of two, 67.2 um tall. The signal
pins of a bank are on its west edge, and the west column is mirrored about the
vertical axis and both columns face a central channel of about 20 um that holds
the read-add-write logic. The pin sides are listed below.

=====  ==========================================================================
Side   Pins
=====  ==========================================================================
South  ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``, ``in_tready``, ``clk``
North  ``rpt_``, ``thr_``, ``cfg_`` and ``sts_`` pins, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ==========================================================================

7.3 Top outline
---------------

The top is a rectangle of about 2:1 with the partitions in a row. From south to
north it holds a strip for the crossbar and the sample-port registers, the
partition row, and a strip for the report, table, configuration and status
buses. A column at the east end holds the bridge, the registers, the table, the
report merger with its two buffers and the report-stream registers. The sizes
add up as follows.

==============================  ====================================================
Direction                       Sum
==============================  ====================================================
Width, 327.94 um (die)          West margin of 5 um, 4 partitions of 64.80 um at a pitch of 74.736 um, east column of 32 um, core margins
Height, 173.88 um (die)         South strip of 29.16 um, partitions of 127.44 um, north strip of 15.12 um, core margins
==============================  ====================================================

The channels between partitions are 9.936 um, within the specification's limit of
12 um, and hold only wires and buffers. Nets between the two strips cross
the partitions on the top's M7 tracks or run through a channel, and the
buffers on such nets stand in the channels. A bus that crosses the north
strip to a far partition gets a ``top_stage`` register where its wire would
exceed about 150 um. The pin sides of the top are listed below.

=====  ==========================================================================
Side   Pins
=====  ==========================================================================
South  ``smpN_`` under partition N, ``clk`` and ``rst_n`` at the centre
East   ``rpt_`` in the north half, APB, ``irq``, ``pclk`` and ``presetn`` in the south half
West   ``scan_en``, ``scan_in``, ``scan_out``
=====  ==========================================================================

7.4 Routing layers
------------------

The layers of each level are listed below. M7 runs vertically on a 64 nm
pitch. The chip owns every third M7 track over the whole top outline for the
equalizer buses that pass over the block, counted from the first track at the
west edge. Those tracks are blocked for signals and straps of the top, which
keeps two of each three M7 tracks for the top, over the partitions too. The
top's abstract obstructs M7 only in stripes between the chip's tracks.

=============  ========================  ==================================================
Level          Signals                   Supply
=============  ========================  ==================================================
``prach_occ``  M1 to M6                  M1 rails, M5 and M6 straps, M6 straps as supply pins
``prach_top``  M1 to M7, chip tracks     M1 rails, M5 and M6 straps, M7 straps on free tracks, M8 and M9
               excluded
=============  ========================  ==================================================

8 Power and IR drop
===================

Each level has M1 rails and M5 and M6 straps that cross the macros and reach
their M4 supply pins. The supply pins of a partition are its M6 straps. The top
adds M7 straps on the tracks it keeps, then M8 and M9, and joins the M6 pins of
each partition from M7. M8 and M9 carry only power. The straps of each level are
listed below.

=============  ========================================================================================
Level          Straps
=============  ========================================================================================
``prach_occ``  M5 (0.120 um) and M6 (0.288 um) pairs every 2.7 um; over the macros M5 pairs of 0.216 um every 0.864 um
``prach_top``  M5 and M6 pairs every 5.4 um; over the memories M5 every 0.864 um and M6 every 1.728 um; M7 at minimum width on the kept tracks every 1.92 um; M8 of 0.48 um every 1.28 um; M9 of 3.0 um every 8 um
=============  ========================================================================================

The partition's straps were first placed every 5.4 um, which left the window
buffers and the rows beside the accumulator banks fed from one strap each, at
1.04% of drop against the partition's 0.5% share.

The power estimate is built from fixed macro powers and estimated logic power,
as follows.

===============================  ==========  ==================================================
Item                             mW          Basis
===============================  ==========  ==================================================
Two-port bank                    4.0         each, 16 in the block
Single-port macro                1.5         each, 11 in the block
Partition macros                 19.0        4 banks and 2 buffers
Partition logic and clock        about 10    estimate
Top macros                       4.5         2 report buffers and the table
Top logic and clock              about 5     estimate
Block                            about 125   4 partitions and the top, about 2.6 W/mm\ :sup:`2` over the top outline
===============================  ==========  ==================================================

The static drop is limited to 3% per rail. The drops of the two levels add, so
the limit is shared as listed below.

===============  =======  ===========================================================
Level            Share    Measured
===============  =======  ===========================================================
``prach_occ``    0.5%     From the M6 supply pins of the partition to each cell and macro
``prach_top``    2.5%     From the bump pads to the partition pins and the cells of the top
===============  =======  ===========================================================

The chip feeds each rail from bump pads about 16 um square on a 50 um pitch,
connected on M9, which gives about 18 pads for each rail over the top. The
analysis models each pad as source points on the M9 straps under it. The top
grid's drop is run with these macro powers before the outline is frozen.

9 Timing budgets
================

The budgets at each boundary are listed below. The time left is the 1.0 ns
period (5.0 ns for APB) less the budget and the 30 ps setup uncertainty.

=================================  ==============  ===========  =====================================================
Boundary                           Budget          Left inside  Reason
=================================  ==============  ===========  =====================================================
Partition inputs                   450 ps          520 ps       Every input is registered within two cells of its pin
Partition outputs                  450 ps          520 ps       Every output comes from a flop
Top sample ports, each way         400 ps          570 ps       Registered next to the pins
Top report stream, each way        550 ps          420 ps       Leaves from flops next to the east pins
APB, each way                      2.25 ns         2.72 ns      On ``pclk``, registered in the bridge
=================================  ==============  ===========  =====================================================

A partition needs only a few cells inside each boundary path, far less than
the 520 ps that its budget leaves. The budget instead gives the top 450 ps for
each crossing between a partition and a top register, which covers about
150 um of buffered wire, the length at which ``top_stage`` registers are
inserted. Flat timing across both levels checks that the two sides fit
together, and that every partition input reaches its first register through
at most two logic cells, buffers not counted. ``thr_ready`` and ``rpt_tready``
drive only the select of an ``occ_select`` instance, which synthesis keeps
whole, and ``cfg_abort`` is registered at the pin.

Each mode is timed at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), both with
the kit's single extraction. On-chip variation is a 5% derate on cells and
nets. Arcs of the macros, whose Liberty views are typical only, get a 10%
derate, and figures that rest on them are estimates. The sorter is the
critical unit and the accumulator's macro paths come second. SLVT cells are
used only where timing repair needs them, within the specification's limit
of 35% at each level.

10 Revisions
============

Revision A is built now. The parameter ``REVISION`` of ``prach_top`` sets the
revision field of the ID register (interface specification, section 6.2).
Revision B is written as a patch in ``eco/`` that make applies to a copy of
the frozen RTL. It is built and signed off as variant ``b`` of each level, with
the same limits and a frozen table that keeps the outline, the pins and the
partition placement. Revision B is about 2,000 cells more per partition and a
few hundred more at the top (estimate), and uses no new pins.

10.1 Reserved fields
--------------------

Revision A reserves the fields that revision B needs, as listed below. Revision
B adds no register, no address and no pin, and the layout of the table entry
and of both report words is the same in both revisions.

==============================  ===========================================================
Reserved in revision A          Use in revision B
==============================  ===========================================================
Set type code 2                 Type-B set (section 10.2)
Table entry mask[24:20]         Window mask of type B (section 10.3)
Window codes 1 to 4             Code of the chosen window when it is not w0 (section 10.4)
==============================  ===========================================================

10.2 Type-B windows
-------------------

An entry with set type 2 selects the type-B set in revision B. It takes the
three windows of type A and adds w3 = (s + 2d) mod 64 and w4 = (s - 2d) mod 64
(section 2.6). Because 2d is also taken modulo 64, d and d + 32 give the same
w3 and w4. Window numbers wrap past 63 to 0 and below 0 to 63, while the bins
of a window never wrap, so window 0 always covers bins 0 to 15. Some wrapped
sets are listed below.

====  ====  ====  ====  ====  ====  ====
s     d     w0    w1    w2    w3    w4
====  ====  ====  ====  ====  ====  ====
60    3     60    63    57    2     54
2     3     2     5     63    8     60
63    1     63    0     62    1     61
1     40    1     41    25    17    49
====  ====  ====  ====  ====  ====  ====

Repeated windows are skipped as listed in section 2.6.

10.3 Window mask
----------------

The mask of a type-B entry leaves windows out of the combination. Mask bit k,
at bit 20 + k of the entry, belongs to window wk, and a set bit leaves that
window out, as listed below. The main window can be masked like the others, and
mask 0 combines every window of the set.

=========  ========  ===================
Entry bit  Mask bit  Window left out
=========  ========  ===================
20         0         w0 = s
21         1         w1 = (s + d) mod 64
22         2         w2 = (s - d) mod 64
23         3         w3 = (s + 2d) mod 64
24         4         w4 = (s - 2d) mod 64
=========  ========  ===================

The mask acts on the windows left after skipping. A masked window therefore
also removes any later window with the same number, and the mask bit of a
skipped window has no effect. At d = 16, for example, mask bit 3 removes window
s + 32 and mask bit 4 changes nothing, and at d = 0 mask bit 0 leaves no
window. A masked window is not read, so an entry with two windows masked makes
three reads at most.

An enabled type-B entry whose mask leaves no window is handled like a disabled
entry and sends no word, whatever its scale and the noise floor. An entry that
leaves one window combines that window alone. C is then its energy, and the
timing advance and window code are those of that window, so mask 5'b01111
gives code 4 on every detection where d is not 0, 16, 32 or 48.

The mask is used only with set type 2 in revision B, and is ignored for every
other set type and in revision A.

10.4 Peak choice and window code
--------------------------------

Of the taken windows, the one with the largest stored peak value gives both the
timing advance and the window code in bits 43:41 of the detection word. Equal
peaks go to the taken window that comes first in the order w0 to w4. A masked
window takes no part in the choice, so with w0 masked a tie between w1 and w3
goes to w1. The codes are listed below.

====  ================  =====================  ====================================
Code  Window            Revision A             Revision B
====  ================  =====================  ====================================
0     w0 = s            Every detection word   w0 chosen, any set type
1     w1 = s + d        Not used               w1 chosen, type A or type B
2     w2 = s - d        Not used               w2 chosen, type A or type B
3     w3 = s + 2d       Not used               w3 chosen, type B
4     w4 = s - 2d       Not used               w4 chosen, type B
5, 6  none              Not used               Not used
7     none              Summary word           Summary word
====  ================  =====================  ====================================

The timing advance is the stored offset (0 to 15) of the peak in the chosen
window, also when w3 or w4 wins. It is not corrected for the window's distance
from s. The peak lies in bin 16w + offset, w being the number of the window
that the code names. For example, signature 10 with d = 5 whose largest peak
lies at offset 11 of window 20 reports code 3 and timing advance 11, which is
bin 331.

The word does not carry d, so the bin needs the d of the entry that the
partition read for the signature. If that entry is written while the partition
is in detection, the word may come from the old or the new entry, and its bin
is then not defined. Software avoids this by the rule of the interface
specification, section 8.

10.5 Tables across revisions
----------------------------

A table that uses only set types 0, 1 and 3 gives the same taken windows, the
same combined energies, detections and timing advances in both revisions,
whatever its masks. Only the window code of type-A detections differs, since
revision B reports 1 or 2 where the peak comes from w1 or w2.

Revision A accepts every entry that revision B does. Its handling of the
type-B fields is listed below.

=============================  =================================================================
Item                           Revision A
=============================  =================================================================
TABLE[s] write                 All 28 bits are stored, mask and reserved bits included
TABLE[s] read                  Returns the 28 stored bits as written, and 0 in bits 31:28
Mask                           Ignored for every set type
Set type 2                     Unrestricted. w0 alone with one buffer read, and d is ignored
Window code                    0 in every detection word
=============================  =================================================================

A table written for revision B therefore runs in revision A without an error,
and each type-B entry is tested on w0 alone against its own scale, whatever its
mask and d. While the mask keeps w0, revision B adds windows to the same
energy, so it detects the signature whenever revision A does. With w0 masked
no such order holds. Revision A can then detect on w0 where revision B does
not, and an entry whose mask leaves no window can detect only in revision A.

10.6 Table writes during an occasion
------------------------------------

The mask is part of the 28-bit entry, so it is written with the other fields
and cannot be written alone. The rules for a TABLE write that meets an occasion,
for software and for a verifier at the top ports, are the same in both
revisions and are given in the interface specification, section 8.

10.7 Detection budget
---------------------

The detection time follows from the pace of section 2.6, the larger of a
signature's read count and (L + 3) / 2 cycles, with the latency L of section
3.3. The time of a table of 64 enabled entries is listed below from the
shortest wait (w = 0) to the longest in round robin (w = 3), without the
cycles of the first entry and the pipeline.

=================================  =======  =======================  =======================
Table                              Reads    ``u_occ2``, ``u_occ3``   ``u_occ0``, ``u_occ1``
=================================  =======  =======================  =======================
Revision A, any set types          1 to 3   192 to 288 cycles        256 to 352 cycles
Revision B, type B, five windows   5        320 cycles               320 to 352 cycles
=================================  =======  =======================  =======================

At the longest wait the table sets the pace of ``u_occ0`` and ``u_occ1`` in
both revisions, at 5.5 cycles a signature, so the worst case is 352 cycles in
both. Four partitions with type-B tables at 5 cycles a
signature use 256 of the table's 320 cycles (80%), and APB, which goes first,
takes a cycle only rarely.

The occasion with this worst case and four partitions at full rate is
estimated below for ``SORT_DEPTH`` = 32. It is the same in both revisions.

======================  =============  ===============================================================
Phase                   Cycles         Basis
======================  =============  ===============================================================
Accumulate              32,768         64 profiles x 512 beats, as in section 4
Drain                   4              As in section 4
Window pass             522            Section 4, with the scaled noise windows of ``SORT_DEPTH`` = 32
Noise floor             2              As in section 4
Detection               about 368      352 as above, and about 16 for the first entry and the pipeline
Summary                 1              As in section 4
Crossbar and merger     about 10       Latencies of sections 3.1 and 3.2
Total                   about 33,675   1,325 cycles (3.8%) below 35,000
======================  =============  ===============================================================

The bound therefore holds in both revisions, with the same throughput rules as
in the interface specification, section 10. These figures are estimates, and
the measured figures of revision A, with the workload tables, are in section 4.

11 Sizing
=========

``SORT_DEPTH`` moves the size most. Each entry holds a 28-bit register, a
28-bit comparator and a 3-way select, about 120 cells (estimate), so a step of
8 entries moves a partition by about 1,000 cells. The window width follows the
depth as given in section 2.4. ``SORT_DEPTH`` is set at the first synthesis to
the even value from 32 to 96 that comes nearest to 25,000 cells per partition.
The top instantiates the partition without overriding it and holds its own
copy of ``SORT_DEPTH`` as a localparam for the ID register, which must be
changed together with the partition's default.

The cell counts are listed below.

==========================  ==========================  ======================================
Level                       Estimate                    Measured at the first synthesis
==========================  ==========================  ======================================
``SORT_DEPTH``              64                          32
``prach_occ``, revision A   about 25,000 cells          25,796 cells (34,799 at depth 64)
``prach_top``, revision A   about 12,000 cells          16,331 cells, partitions excluded
``prach_occ``, revision B   about 27,000 cells          to be measured with revision B
==========================  ==========================  ======================================

The partition's count at ``SORT_DEPTH`` 32 splits by unit as listed below.
The counts are those of the hierarchical synthesis at SS, before the scan swap,
and include the buffers of logic mapping.

==========================  ==========  ==============
Unit                        Cells       Area (um2)
==========================  ==========  ==============
``occ_input``               5,971       702
``occ_accum``               2,017       1,410 (four banks included)
``occ_window``              3,244       550
``occ_sort``                9,485       1,140
``occ_detect``              3,213       449
``occ_report``              1,277       157
``occ_ctrl``                582         77
``prach_occ`` glue          7           1
Total                       25,796      4,485 (six macros included)
==========================  ==========  ==============

At 32 the count is 796 cells above 25,000, and every larger depth lies
further away (29,520 cells at 40, 31,820 at 48). The top's own logic is above
its estimate because each sample port and each partition input has a
two-entry register slice of 73 bits, and the far partitions' buses have
register stages in the north strip.

The specification's limits set the cell ceiling of each level at twice its
estimate.
The ceiling guards only against runaway growth, since synthesis settings alone
can move the count by half.

12 RTL freeze
=============

The RTL of revision A was frozen at commit 3d46862. The outlines below are
fixed with it for both revisions. The
partition's core is sized for 50% starting utilization in revision A
(50.1% measured), and the top's outline follows from the partition row, the
channels, the strips and the east column of section 7.3.

=============  ==============================  ==============================  ==================
Level          Die                             Core                            Die area
=============  ==============================  ==============================  ==================
``prach_occ``  64.800 um x 127.440 um          63.072 um x 125.280 um          8,258.1 um\ :sup:`2`
``prach_top``  327.942 um x 173.880 um         326.214 um x 171.720 um         57,022.5 um\ :sup:`2`
=============  ==============================  ==============================  ==================

After the freeze the RTL changes only for a reason that a report, a review or
a failing test gives, and revision B is applied as the patch in ``eco/`` to a
copy of the frozen RTL. The changes after the freeze are listed below.

==========  ======================================================================  ==========================================
Commit      Change                                                                  Reason
==========  ======================================================================  ==========================================
84f0b4b     ``thr_ready``, ``rpt_tready`` and ``in_tvalid`` drive only the last     Flat timing of run 106: these inputs and
            select in front of their registers (``occ_select``), ``cfg_abort`` is   ``cfg_abort`` passed 3 to 7 logic cells
            registered at the pin, and each partition's ``rst_n`` has a top         before a register, and ``rst_n`` reached
            reset register of its own                                               the far partition 702 ps after its clock
cdb0688     The report merger registers each pushed word beside its banks and       Run 111, first route: setup -36 ps at the
            writes it in the next cycle                                             report buffers' write data, through the
                                                                                    macros' hold buffers
19d2008     Release 1.1 (section 13) becomes part of the RTL and benches            Release 1.3 lays both levels out anew
f125506     The sample ports' tail drop and abort discard leave the next            Reports of four faults of the top,
            occasion whole, the merger's FIFO takes 63 words, and the core-ready    each with a failing case (design review,
            flag reaches the bridge through a ``lib_sync``                          C2, C5, R9 and T1)
==========  ======================================================================  ==========================================

13 Release 1.1: saturation flags and overload interrupt
========================================================

Release 1.0 saturates a bin power, a window energy and a noise value without
a trace, so a clipped occasion gives a wrong noise floor and wrong detections
that software cannot tell from good ones. Release 1.1 makes saturation
visible, in both revisions, with no change of port, pin, outline or table
field. The ID register tells release 1.0 from the later releases (interface
specification, section 6.2).

13.1 Flags of the summary word
------------------------------

Flags [5:4] of the summary word (section 2.9), 0 in release 1.0, become:

* [4] power saturated: a counted beat of the occasion gave a bin power that
  the input stage clipped, in either of its two bins.
* [5] energy saturated: the window pass clipped a signature-window energy or
  a noise-window value, the noise floor included.

A value is clipped when it exceeds the saturation value, not when it reaches
it. A bin power is clipped when (I\ :sup:`2` + Q\ :sup:`2`) >>
``cfg_input_shift`` is 2\ :sup:`24` or more, a signature-window energy when
S(s) >> ``cfg_window_shift`` is 2\ :sup:`28` or more, and a noise value when
(S(j) x M) >> (12 + ``cfg_window_shift``) is 2\ :sup:`28` or more. A result of
exactly 2\ :sup:`24` - 1 or 2\ :sup:`28` - 1 sets nothing. Every noise window
is inserted, so the noise floor is the noise value of rank
min(``cfg_noise_rank``, ``SORT_DEPTH`` - 1) in ascending order, and a clipped
floor always comes from a clipped noise value. Because the sorter's compare is
strict (section 2.5), a noise value of exactly 2\ :sup:`28` - 1 leaves an entry
at its initial all ones, so the floor can read 2\ :sup:`28` - 1 with flag [5]
at 0.

For ``SORT_DEPTH`` from 58 to 64 the noise windows are the signature windows
(section 2.4). At ``SORT_DEPTH`` = 32 a noise window is two whole signature
windows and N(j) = (S(2j) + S(2j + 1)) >> (1 + ``cfg_window_shift``), so a
clipped noise value always comes with a clipped signature-window energy that
is written no later. At these depths the partition therefore judges the
signature windows alone, and the noise values are judged only at the depths
whose noise windows are not whole signature windows.

Both flags are cleared by an arm that the partition takes, in the cycle after
``cfg_arm``, are kept through the occasion, and are reported in its summary
word. An arm that the partition ignores (interface
specification, section 7), such as one in the cycle in which the summary word
is accepted, clears nothing: the flags stay until the next arm that is taken.
Between occasions nothing sets them.

Counted beats are the beats that framing counts (interface specification,
section 3.3). The accumulator writes them in profile 0 and adds them in later
profiles (section 2.3). A beat accepted after the occasion's
last beat, a beat that framing discards and a beat accepted in the cycle of
an abort strobe or later are not counted and set nothing. A counted beat
accepted in cycle c sets the flag from cycle c + 5, as its power meets the
accumulator's adder. The summary word is queued only after the accumulator's
pipeline has drained, also after an abort (section 2.1), so a clip on the
last counted beat, or on any beat counted before an abort, is always in the
summary word.

The window pass sets flag [5] as a window's energy is written to the energy
buffer or a noise value is inserted into the sorter. After an abort strobe in
cycle a, the writes and insertions due up to cycle a + 2 are made and none
later. The summary word is queued from cycle a + 3 at the earliest, so it
reports every write and insertion that was made, and a window that was not
written sets nothing. An abort before the window phase leaves flag [5] at 0.
A verifier that does not follow the window pass cycle by cycle accepts either
value of flag [5] for an occasion aborted in the window phase that has a
clipping window, and expects 0 where none clips.

An aborted occasion's summary word carries the aborted flag, flag [4] for
every counted beat that was clipped and flag [5] for every write and
insertion that was made and clipped.

13.2 Overload interrupt
-----------------------

IRQ_STATUS bit 8 + p, overload p, is set together with done p when a summary
word of partition p with flag [4] or [5] set is written into its bank, the
cycle after the merger takes it (section 3.2). It is cleared by writing 1 to
it. As for every IRQ_STATUS bit, an event wins over a clear in the same cycle.
IRQ_ENABLE bits 11:8 enable the four overload bits onto ``irq`` as for the
other bits (interface specification, section 6.3). LAST_p
bits 13:8 show the summary word's flags, bits 12 and 13 being the two new
ones.

The merger writes one word a cycle, so summary words of two partitions that
overload in the same cycle are written in two cycles, in the merger's round
robin, and each sets its own overload bit and done bit in its own cycle.

13.3 Identification
-------------------

The revision field of the ID register reads 0x1A for revision A and 0x1B for
revision B from release 1.1 on, against 0x0A and 0x0B in release 1.0. Releases
1.2 and 1.3 leave the ID unchanged. With ``SORT_DEPTH`` = 32, ID reads
0x5052_201A and 0x5052_201B.

13.4 Implementation
-------------------

The logic of release 1.1 is part of the RTL, the benches and the model's
cases, and both levels are laid out with it from synthesis. At
``SORT_DEPTH`` = 32 it adds four registers to the partition (the clip
registers of the input stage and of the energy write, and the two flags)
and eight to the top (four overload bits and four enables).


14 Release 1.2: spare cells
===========================

Without spare cells a fix after tapeout would need new base layers. Both
levels of both revisions therefore carry groups of spare cells, so that a
later change can be made in metal only. The flow places them after detailed
placement (section 14.4). They add no port, pin, register or function, and
the ID register reads as in release 1.1.

14.1 Cell mix
-------------

The mix follows the logic that release 1.1's change needed and what a fix of
one register needs. The partition's change added the 57 cells below (the
release 1.1 patch stage's cell list, the same at every build of commit
6c6c38f and later).

================================  =====  ======================================
Function                          Cells  Cells used
================================  =====  ======================================
AND-OR and OR-AND gates           27     AO21x1, AO21x2, OA21x2, OA222x2
AND gates                         12     AND2x2, AND3x1, AND4x2
OR gates                          6      OR2x2, OR3x1
Inverters, NOR                    4      INVx1, NOR2x1
Buffers                           4      BUFx2
Registers                         4      SDFHx1
================================  =====  ======================================

The top's change added the 136 cells below, 109 of them RVT.

================================  =====  ======================================
Function                          Cells  Cells used
================================  =====  ======================================
AND-OR and OR-AND gates           75     AO21, AO22, AO221, AO222, AO32, AOI21,
                                         OA21, OA211, OA22, OA222, OAI21, OAI22
AND and OR gates                  22     AND2x2, AND3x1, AND4x1, OR2x2, OR3x1,
                                         OR4x1
Inverters                         17     INVx1
NAND and NOR gates                12     NAND2x1, NOR2x1
Buffers                           2      BUFx12f
Registers                         8      SDFHx1
================================  =====  ======================================

A fix of one register, such as a new state bit with a load enable or a
changed next-state term, takes a register, an inverter on its output (SDFHx1
has only QN), one or two gates for its condition, and a buffer where the new
net is long. A spare register is on no scan chain, so its own scan select
can serve as the load enable: SE takes the enable, SI the new value and D
the inverter's output. Without it the select takes an AO21 and a NOR2. A
group holds such a fix twice at the partition and once at the top, where the
change is a small part of a smaller logic area. It also holds both tie
cells, so that a change can take a constant of either value. The top's
group has no AND2, NAND2, OR2 or NOR2: an AO21 with its B input tied low is
an AND2, and an OA21 with B tied high an OR2, each with an inverter for
the inverted form. That keeps the top's share under 2% (section 14.2).

Every spare is LVT, the flavour of the registers and of 38 of the 57 cells of
the partition's change. The top's change was mostly RVT, but a fix usually
lands on a path with little slack left, and a spare cannot be swapped for a
faster flavour later, since the flavour lies in the base layers.

The groups are listed below. The top's register kinds include the reset
synchronizers' DFFASRHQNx1, whose set and reset inputs are active low.

==================  ============================  ============================
Cell                Partition group               Top group
==================  ============================  ============================
SDFHx1              2                             1
DFFASRHQNx1         0                             1
AO21x1              2                             1
OA21x2              2                             1
AND2x2              2                             0
OR2x2               1                             0
NAND2x1             1                             0
NOR2x1              1                             0
INVx1               2                             1
BUFx2               1                             1
BUFx4               1                             1
TIELOx1             1                             1
TIEHIx1             1                             1
Cells               17                            9
==================  ============================  ============================

14.2 Count and spread
---------------------

The core of a level is cut into a grid of nearly square cells of about the
level's pitch. Each grid cell that holds standard cells gets one group, at
the released standard cell nearest to the grid cell's centre, so that no
group lands on a macro, a partition or an empty channel. Each spare of the
group, widest first, then takes a window of free sites within 10 um of that
place, with one free site on each side; where no window is free so near,
the search widens by 10 um at a time, up to 40 um (one register of
partition B, at 20 um, in run 309). A site under a released M1 or M2
wire or a V1 or V2 via counts as 3 um of extra distance, since a spare there
reaches its pins only past released wiring. A register (SDFHx1,
DFFASRHQNx1) has M2 shapes of its own, and takes the best window where they
meet no released M2 shape, where one is left. No released cell moves. A
standard cell's distance to a group is measured from its centre to the mean
of the group's cell centres.

A grid cell whose standard cells lie far apart, such as one that holds a
few cells of the west margin and the end of a strip, leaves some of them far
from its one group. While a standard cell lies beyond the plan's limit of
22 um from every group, the farthest one gets a covering group, numbered
in the order of addition: of the cells beyond the limit and within it of
that farthest cell, the group takes the place of the one nearest to their
mean, so that the farthest cell lies within the limit of the group's place.
Each group's distance counts from the mean of its cells once placed.

At the top the standard cells lie in the 31 um south strip, the 15 um north
strip, the 32 um east column and the channels, so a 30 um grid puts a row
of groups along each strip, a column in the east column and a few groups in
the channels. A cell at the south strip's lower edge, midway between two
groups, is then about 21 um from either. The figures below are those of the
spare stage on release 1.1's databases of revision A: for the partition on
the final database of run 308, for the top on the stage's database of run
309. Run 310, the release build, gave the same figures at both levels.

=====================================  ==================  ==================
Figure                                 Partition           Top
=====================================  ==================  ==================
Core                                   63.1 x 125.3 um     326.2 x 171.7 um
Pitch, grid                            20 um, 6 x 3        30 um, 6 x 11
Grid cells with standard cells         18                  38
Covering groups                        0                   2
Cells in a group                       17                  9
Spares                                 306                 360
Released standard cells                27,488              19,298
Share of the level's cells             1.1%                1.9%
Largest distance to a group            16.6 um             21.6 um
Limit                                  22 um               22 um
=====================================  ==================  ==================

At the top the grid alone left ``scan_out_gate_16``, at the west margin,
38.8 um from a group and ``wire3799`` 22.5 um (run 309); covering groups
``x0`` and ``x1`` take them. With the top's first group of 11 cells and no
covering groups (run 308), 38 groups held 418 spares, 2.2% of the top's
cells.

From release 1.3 the groups are placed in the global route stage (section
14.4). In run 313 each partition held 306 spares in 18 groups (1.1%, every
cell within 15.9 um of a group), top A 387 spares in 41 grid and 2
covering groups (1.95%, 20.5 um) and top B 360 in 39 grid groups and 1
covering group (1.84%, 21.1 um).

14.3 Ties and connections
-------------------------

Every spare input is tied, register clocks, scan data and scan enables
included. The active-low set and reset of DFFASRHQNx1 go to the group's
high tie, and every other input to its low tie, so a spare register holds
its value, no spare is on a clock net, and no spare is on a scan chain.
Spare outputs are left open, and so is the high tie's output in a partition
group, where no input needs it. Timing sees each spare register as
unclocked, with constant inputs, and the flat timing check of both levels
accepts exactly those pins (``spare_*``) as unclocked or unconstrained. The
floorplan check and the scan flush take a spare register off the chains
only where its name has the prefix and every input is on a spare tie net.
The low tie of a partition group drives 34 inputs and that of a top group
15, all within its own group. Every spare carries the database's
do-not-touch flag, so that the repair of the later stages keeps it.

A spare is named ``spare_<group>_<cell>_<n>``. The group is ``r<row>c<column>``
of the grid, counted from the south-west corner from 0, or ``x<n>`` for a
covering group, counted from 0 in the order of addition, the cell is the
library cell's name without its suffix in lower case, and n counts the
group's cells of that kind from 0. The ties are ``spare_<group>_tielox1`` and
``spare_<group>_tiehix1``, and their nets ``spare_<group>_low`` and
``spare_<group>_high``.

14.4 The spare stage
--------------------

The global route stage of each level places the groups once the clock
tree and the repair on routed estimates have added their cells, so that the
plan of section 14.2 counts the scan output cells and buffers that those
steps place. It places the groups in windows of free sites, each with a
free site on either side, nearest to the group's place, adds the tie nets
and routes them globally. No placed cell moves, and the spares are fixed
where they are put. Detailed routing and the repair on extracted
parasitics then treat the spares and their tie nets like any other fixed
cell and net. A cell that this repair adds after the stage can still lie in
a grid cell without a group, or beyond the limit, and the spare check then
fails. The stage's spare map (``5_1_grt.spares.txt`` in the level's
reports) is part of the hand-off set. The scan chains are stitched before
the stage, so no spare joins one.

14.5 Use in a metal-only change
-------------------------------

The spares serve fixes of a few cells. A change of release 1.1's size (57
cells in the partition, 32 of them in one patch of 3.7 x 8.4 um, and 136 at
the top) needs more spares of a kind than the groups near it hold, and
cells of kinds that no group holds (OR3, AND4, OA222), so it takes new base
layers, as release 1.1 did.

A metal-only change keeps the base layers, every cell's own layout (its M1
shapes included), the fill, the taps and the power grid (M1 rails, M5 and
M6 straps, and at the top M7 to M9). It may change the signal wiring on M2
to M6 and vias V1 to V5 in a partition, and on M2 to M7 and V1 to V6 at the
top, where M7 keeps to the top's own tracks. At a spare's pins it may add
the router's pin-access shapes on M1. A spare input is freed by cutting its
tie wire next to the pin.

The change is synthesized as for release 1.1, and each new cell is mapped to
a spare of its kind in the group nearest to the logic that it joins. The
hand-off's spare map gives every spare's place. A new register is taken from
the group nearest to the registers that it reads or feeds, and its clock
from the nearest leaf net of the tree, with its hold checked at the fast
corner. Where the nearest group has no spare of a kind left, the next
nearest serves. A path that needs more drive than the spare gives takes a
BUFx4 spare, since size and flavour cannot change. A used spare's other
inputs stay on their tie, and the group's unused spares stay as they are.

