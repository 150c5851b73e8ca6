.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and port behaviour
.. ----------------------------------------------------------------------------

======================================
Shandong-PRACH interface specification
======================================

1 Ports of prach_top
====================

``prach_top`` receives delay profiles on four sample ports, sends reports on
one AXI4-Stream port and is controlled over APB. Its ports are listed below.
N is 0 to 3, and the ports of sample port N carry the prefix ``smpN_``.

==================  ===  =====  ======  ==================================================================
Port                Dir  Width  Clock   Meaning
==================  ===  =====  ======  ==================================================================
``clk``             in   1              Core clock, 1.0 GHz
``rst_n``           in   1              Core reset, active low, asserted asynchronously
``pclk``            in   1              APB clock, 200 MHz, asynchronous to ``clk``
``presetn``         in   1              APB reset, active low, asserted asynchronously
``smpN_tdata``      in   64     clk     Sample beat (section 3.1)
``smpN_tuser``      in   8      clk     {destination[1:0], repetition[1:0], antenna[3:0]}
``smpN_tlast``      in   1      clk     Last beat of a profile
``smpN_tvalid``     in   1      clk     Beat valid
``smpN_tready``     out  1      clk     Beat accepted when high with ``smpN_tvalid``, from a flop
``rpt_tdata``       out  64     clk     Report word (section 4)
``rpt_tid``         out  2      clk     Partition that sent the word
``rpt_tlast``       out  1      clk     High with a summary word
``rpt_tvalid``      out  1      clk     Word valid, from a flop
``rpt_tready``      in   1      clk     Word accepted when high with ``rpt_tvalid``
``paddr``           in   12     pclk    Byte address
``psel``            in   1      pclk    Select
``penable``         in   1      pclk    Access phase
``pwrite``          in   1      pclk    Write when high
``pwdata``          in   32     pclk    Write data
``prdata``          out  32     pclk    Read data
``pready``          out  1      pclk    Transfer complete
``pslverr``         out  1      pclk    Transfer failed, only while the core is in reset
``irq``             out  1      pclk    Interrupt, active high, from a flop
``scan_en``         in   1      both    Scan shift enable, 0 in functional mode
``scan_in``         in   18     both    Chain inputs. [4p+c] is chain c of partition p, [16] the top ``clk`` chain, [17] the top ``pclk`` chain
``scan_out``        out  18     both    Chain outputs, numbered as ``scan_in``
==================  ===  =====  ======  ==================================================================

The ``pclk`` period must be at least twice the ``clk`` period.

2 Ports of prach_occ
====================

The ports of the partition are listed below. All outputs come from flops, and
each input except ``clk``, ``rst_n`` and the scan ports is registered within two
cells of its pin.

=====================  ===  =====  ======  ====================================================================
Port                   Dir  Width  Clock   Meaning
=====================  ===  =====  ======  ====================================================================
``clk``                in   1              Core clock
``rst_n``              in   1      clk     Synchronous reset, active low, registered once inside (section 9.1)
``in_tdata``           in   64     clk     Sample beat (section 3.1)
``in_tuser``           in   8      clk     As ``smpN_tuser``. Bits 7:6 are ignored
``in_tlast``           in   1      clk     Last beat of a profile
``in_tvalid``          in   1      clk     Beat valid
``in_tready``          out  1      clk     High in the accumulate phase (section 7)
``cfg_antennas``       in   4      clk     Antennas - 1
``cfg_repetitions``    in   2      clk     Repetitions - 1
``cfg_input_shift``    in   4      clk     Right shift of the bin power
``cfg_window_shift``   in   4      clk     Right shift of window energies
``cfg_noise_rank``     in   7      clk     Sorter entry taken as noise floor. Values from ``SORT_DEPTH`` up count as ``SORT_DEPTH`` - 1
``cfg_arm``            in   1      clk     One-cycle strobe that starts an occasion
``cfg_abort``          in   1      clk     One-cycle strobe that ends an occasion early
``thr_req``            out  1      clk     Table read request
``thr_addr``           out  6      clk     Signature number of the request
``thr_ready``          in   1      clk     Request accepted when high with ``thr_req``
``thr_rvalid``         in   1      clk     Response valid, one cycle for each accepted request
``thr_rdata``          in   28     clk     Table entry, valid with ``thr_rvalid``
``rpt_tdata``          out  44     clk     Report word (specification, section 2.9)
``rpt_tlast``          out  1      clk     High with the summary word
``rpt_tvalid``         out  1      clk     Word valid
``rpt_tready``         in   1      clk     Word accepted when high with ``rpt_tvalid``
``sts_busy``           out  1      clk     High from the cycle after an accepted arm through the cycle in which the summary word is accepted
``sts_done``           out  1      clk     One-cycle pulse in the cycle after the summary word is accepted
``sts_error``          out  1      clk     One-cycle pulse for each framing error (section 3.3)
``scan_en``            in   1      clk     Scan shift enable, also the clock gates' test enable
``scan_in``            in   4      clk     Chain inputs
``scan_out``           out  4      clk     Chain outputs
=====================  ===  =====  ======  ====================================================================

The ``cfg_`` levels are sampled in the cycle in which ``cfg_arm`` is high and
are ignored at other times.

3 Sample stream
===============

3.1 Beat format
---------------

The sample ports follow AXI4-Stream. A beat is transferred at a rising ``clk``
edge at which ``tvalid`` and ``tready`` are both high, and ``tready`` never
depends on ``tvalid`` in the same cycle. A beat holds two bins of one profile in
two's complement, laid out as follows.

=======  ==================================================
Bits     Content
=======  ==================================================
15:0     I of bin 2b
31:16    Q of bin 2b
47:32    I of bin 2b + 1
63:48    Q of bin 2b + 1
=======  ==================================================

``tuser`` carries the tag of the profile and its destination, as follows.

=======  ============================================================
Bits     Field
=======  ============================================================
3:0      Antenna
5:4      Repetition
7:6      Destination partition, read only at the top
=======  ============================================================

The tag is ``tuser[5:0]``. Framing, drops and discards compare it alone,
whatever the destination bits.

3.2 Profiles and occasions
--------------------------

A profile is 512 beats in bin order, beat b carrying bins 2b and 2b + 1, with
``tlast`` on beat 511. An occasion is P = A x R profiles, where A and R are the
antennas and repetitions of the active configuration of the partition. Profiles
arrive antenna first, so profile k carries the tag repetition k / A and antenna
k mod A. Each occasion starts with repetition 0 and antenna 0, and one
occasion arrives on one sample port.

3.3 Framing and errors
----------------------

The partition and each sample port of the top apply the same framing rules.
Beat b (0 to 511) counts the accepted beats of a profile, and profile k (0 to
P - 1) counts the profiles of the occasion since the arm.

* The beat with b = 0 starts profile k, and its tag is the profile's tag. It
  is compared with the expected tag of profile k. A mismatch is a tag error,
  and the profile is still taken as profile k.
* A profile ends at a beat with ``tlast`` or at its 512th beat, whichever comes
  first.
* ``tlast`` before the 512th beat is an early-tlast error. The remaining bins of
  that profile are not added. In profile 0 they keep whatever the accumulator
  held before, and the detections, the noise floor and (release 1.1) the
  energy-saturated flag of the occasion are then not defined.
* A 512th beat without ``tlast`` is a missing-tlast error. The following beats
  that carry the ended profile's tag are then discarded, up to and including the
  first of them with ``tlast``. Discarded beats are accepted but not counted. A
  beat with another tag ends the discard and starts the next profile.
* The occasion is complete at the end of profile P - 1. The partition applies
  no discard after it. The sample port of the top drops that tail instead, and
  a beat with repetition 0 and antenna 0 ends the drop while the partition it
  names is armed (specification, section 3.1).

Each error sets its flag in the summary word and raises one ``sts_error``
pulse, at the earliest two cycles after the beat that shows it. Two errors on
one beat (a tag mismatch on a one-beat profile with ``tlast``) give pulses in
consecutive cycles. The top counts further errors of its own. Each error of the
table below sets the framing bit of the partition in IRQ_STATUS and adds one to
its count in COUNT_p.

=====================  ==========  ===========================================================
Error                  Found by    Event
=====================  ==========  ===========================================================
Tag mismatch           partition   A profile starts with a tag other than the expected one
Early tlast            partition   ``tlast`` before the 512th beat
Missing tlast          partition   512th beat without ``tlast``
Stray profile          top         A profile starts on a port with no grant, with a tag other than repetition 0 and antenna 0. Counted at its first beat for the destination ``tuser[7:6]``
Abort discard          top         A held partition is aborted, and its port discards the rest of the occasion's current or next profile (specification, section 3.1)
=====================  ==========  ===========================================================

An error found by the partition is in IRQ_STATUS and COUNT_p at most 8 ``clk``
cycles after its sample port accepts the beat that shows it, one cycle later
for each earlier pulse of the same partition still waiting. A stray profile is
counted 3 cycles after its first beat is accepted at a port that is not waiting
for a grant, and an abort discard before the aborting write completes. An abort
is counted when the aborting write completes before the occasion's last beat is
accepted at its sample port, and not counted when the write starts (``psel``
high) after that beat is accepted, since the partition is then no longer held.
A verifier accepts either count when the beat is accepted between the start and
the completion of the write.

The grant and discard rules of the top are given in the specification,
section 3.1.

4 Report stream
===============

The report stream follows AXI4-Stream and carries one word for each report.
``rpt_tdata`` is laid out as follows.

=======  ============================================================
Bits     Content
=======  ============================================================
43:0     The partition's report word (specification, section 2.9)
45:44    Partition number, equal to ``rpt_tid``
63:46    0
=======  ============================================================

``rpt_tlast`` is high with each summary word, so each occasion of a partition is
one packet of its ``rpt_tid``. Words of one partition keep their order, which
is signature order with the summary word last. The order between words of
different partitions is free, and their packets may interleave. A word stays on
``rpt_tdata`` with ``rpt_tvalid`` high until it is accepted.

The ``rpt_`` port of the partition follows the same rules for its 44-bit word.

Bits 43:41 of a word hold its window code, and code 7 marks the summary word.
The codes are given in the specification, section 10.4.

5 Table port of the partition
=============================

The partition reads the threshold and zone table through its ``thr_`` port.
A request is accepted at a rising edge at which ``thr_req`` and ``thr_ready``
are both high. ``thr_req`` and ``thr_addr`` stay unchanged until the request is
accepted or an abort withdraws it, so ``thr_req`` can fall without
``thr_ready``. Each accepted request gets exactly one response, a cycle with
``thr_rvalid`` high and the entry on ``thr_rdata``. Responses come in request
order, at least one cycle after acceptance, with a latency that is not fixed.
The latency paces detection (specification, section 2.6), and section 10
gives the latency under which an occasion meets its bound. The partition
keeps at most two requests in flight. Responses that arrive
after an abort are dropped, and the summary word of an aborted occasion waits
until every response in flight has returned, so none reaches the next
occasion.

6 APB and registers
===================

6.1 Transfers
-------------

The APB port follows the AMBA 3 protocol with ``pready`` and ``pslverr``. A
transfer completes in an access-phase cycle with ``pready`` high, and
``pready`` stays high until a cycle with ``penable`` high has completed the
transfer. Because each transfer crosses to ``clk`` and back, a register
transfer takes 5 ``pclk`` cycles including the setup cycle and a table
transfer 6, at the nominal clocks, and each takes one more when its setup
phase directly follows the cycle that completed the previous transfer. A write
has taken effect in the core when ``pready`` rises, so a following read
returns its result.

A register transfer reaches the core in one ``clk`` cycle, which depends only
on the ``pclk`` cycle of its setup phase and the phase between the clocks,
except that a request that meets a ``clk`` edge inside the synchronizer's
resolution window can arrive one cycle either way. A
read whose setup phase falls in the same ``pclk`` cycle as a write's would
have reached the core in the same ``clk`` cycle, and it returns the register
as it stood before that cycle, that is, before both the write and any event
of that cycle.

``pslverr`` is raised only for a transfer that finds the core in reset as the
``pclk`` side sees it (section 9.1), and a read that raises it returns 0. A
transfer set up while the ``pclk`` side sees the core in reset completes with
one wait state. Section 9.2 gives the ``pclk`` edges for a transfer under way
when ``rst_n`` falls and for one set up just after ``rst_n`` rises. A write
that ends with ``pslverr`` takes effect only if it reached the core before the
reset. A read of an unmapped address returns 0, a write to it or to a read-only
register is ignored, and neither raises ``pslverr``. ``paddr[1:0]`` is ignored,
and ``pwdata[31:28]`` is not used.

6.2 Register map
----------------

The registers are 32 bits wide at the byte addresses below. Bits that are not
listed read 0, and p is the partition number (0 to 3).

==============  ==============  ======  ================  ============================================
Address         Name            Access  Reset             Fields
==============  ==============  ======  ================  ============================================
0x000           ID              RO      see fields        [31:16] 0x5052, [15:8] ``SORT_DEPTH``, [7:0] revision (0x0A for A, 0x0B for B in release 1.0; 0x1A and 0x1B from release 1.1 on)
0x004           CONTROL         WO      0                 [3:0] arm partition p, [7:4] abort partition p. Write 1 to act, reads 0
0x008           STATUS          RO      0                 [3:0] busy, [7:4] held by a sample port
0x00C           IRQ_STATUS      RW1C    0                 [3:0] done, [7:4] framing error, [11:8] overload (release 1.1)
0x010           IRQ_ENABLE      RW      0                 [7:0] enable of the IRQ_STATUS bit in the same position, [11:8] in release 1.1
0x020 + 16p     CFG_p           RW      0                 Configuration of the next occasion (section 6.3)
0x024 + 16p     COUNT_p         RO      0                 [15:0] occasions completed, wrapping. [31:16] framing errors, saturating at 0xFFFF
0x028 + 16p     LAST_p          RO      0                 [6:0] detections and [13:8] flags of the last summary word
0x400 + 4s      TABLE[s]        RW      not reset         [27:0] table entry s (0 to 63)
==============  ==============  ======  ================  ============================================

With ``SORT_DEPTH`` = 32, ID reads 0x5052_200A in revision A and 0x5052_200B in
revision B in release 1.0, and 0x5052_201A and 0x5052_201B in every release
from 1.1 on, releases 1.2 and 1.3 included (specification, section 13.3). In
release 1.0, bits 11:8 of IRQ_STATUS and IRQ_ENABLE read 0 and writes to them
are ignored. The layout of a table entry is given in the specification, section
2.6, and revision B uses no other address.

6.3 Fields
----------

CFG_p holds the configuration that the next arm of partition p copies to its
active configuration. Its fields are listed below.

=======  ====================  ============================================
Bits     Field                 Meaning
=======  ====================  ============================================
3:0      antennas              Antennas - 1 (1 to 16 antennas)
5:4      repetitions           Repetitions - 1 (1 to 4 repetitions)
11:8     input shift           Right shift of the bin power
15:12    window shift          Right shift of window energies
22:16    noise rank            Sorter entry taken as noise floor
=======  ====================  ============================================

TABLE[s] holds entry s of the threshold and zone table. Its fields are listed
below. None of them is reset, both resets keep them, and they are undefined
after power-up. Revision B gives a use to the mask and to set type 2, which
revision A stores but ignores. Software writes set type 0 for an unrestricted
entry, so that a table behaves alike in both revisions (specification,
section 10.5).

=======  ==========  ==========  ==================================  ===============================================
Bits     Field       Reset       Revision A                          Revision B
=======  ==========  ==========  ==================================  ===============================================
31:28    none        0           Read 0, write ignored               Read 0, write ignored
27:26    reserved    not reset   Stored and read back, unused        Stored and read back, unused
25       enable      not reset   0 skips the signature               0 skips the signature
24:20    mask        not reset   Stored and read back, ignored       Bit k set leaves window wk out, set type 2 only
19:18    set type    not reset   0, 3 unrestricted, 1 type A, 2      0, 3 unrestricted, 1 type A, 2 type B
                                 reserved, treated as unrestricted
17:12    d           not reset   Doppler offset of type A            Doppler offset of types A and B
11:0     scale       not reset   Threshold factor, 8 fraction bits   Threshold factor, 8 fraction bits
=======  ==========  ==========  ==================================  ===============================================

The bits of STATUS, IRQ_STATUS and COUNT_p have the following meaning.

====================  ========================================================================
Field                 Meaning
====================  ========================================================================
busy                  The partition's ``sts_busy``, or an arm that the partition does not yet show as busy
held                  A sample port holds the partition's grant
done                  Set when the partition's summary word is written into the merger FIFO. The word can still be on its way to ``rpt_tdata``
framing error         Set by any error of the table in section 3.3
overload              Release 1.1: set with done when the summary word has flag 4 (power saturated) or 5 (energy saturated) set (specification, section 13)
occasions completed   Counts summary words written into the merger FIFO, aborted occasions included
====================  ========================================================================

LAST_p is updated as the summary word is written into the merger FIFO, in the
same cycle as done and the occasion count. The framing-error count adds every
``sts_error`` pulse of the partition, every stray profile and every abort of
the held partition, each event of a cycle counted.

``irq`` is high while any bit of IRQ_STATUS and the same bit of IRQ_ENABLE are
both set, bits 11:8 included in release 1.1. It is driven from a ``pclk``
flop and follows the registers one ``clk`` cycle and two or three ``pclk``
edges late, through a synchronizer.

7 Arm, abort and configuration
==============================

After power-up software writes all 64 table entries, since the table is not
reset. For each occasion it writes CFG_p and then arms the partition through
CONTROL. The top forwards an arm only while the partition's STATUS busy bit
is 0. The arm then copies CFG_p to the active configuration and pulses
``cfg_arm``. For a ``cfg_arm`` strobe in cycle a the partition raises
``sts_busy`` and ``in_tready`` in cycle a + 1. ``in_tready`` stays high through the accumulate phase and may stay high
for up to two cycles after the occasion's last beat has been accepted. A beat
accepted after the last one is not counted. The partition can be armed again
from the cycle after its summary word has been accepted.

The outcome of arm and abort in each state is listed below, for a write to
CONTROL at the top or a strobe at the partition.

+------------------------------------+--------------------------------------------------------------------+
| Request                            | Outcome                                                            |
+====================================+====================================================================+
| Arm of an idle partition           | Taken as above                                                     |
+------------------------------------+--------------------------------------------------------------------+
| Arm of a busy partition            | Ignored, without an error. At the partition this includes the      |
|                                    | cycle in which the summary word is accepted.                       |
+------------------------------------+--------------------------------------------------------------------+
| Arm and abort of one partition in  | The abort is forwarded and the arm is ignored                      |
| one CONTROL write                  |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| Abort of an idle partition         | Ignored at the partition. The top forwards every abort.            |
+------------------------------------+--------------------------------------------------------------------+
| Abort in cycle a, from the cycle   | ``in_tready`` is low from cycle a + 2 at the latest, and beats     |
| after an accepted arm to the end   | accepted in cycle a or later are not counted. A table request not  |
| of detection                       | yet accepted is withdrawn, and no new one is made. Words in the    |
|                                    | output register by cycle a + 1 still leave, and later detection    |
|                                    | words are dropped. Exactly one summary word follows, with the      |
|                                    | aborted flag and any framing and saturation flags, once the        |
|                                    | accumulator has drained and every table response in flight         |
|                                    | has returned. The partition is then idle.                          |
+------------------------------------+--------------------------------------------------------------------+
| Abort while the summary word is    | Ignored, and the occasion ends normally                            |
| being sent                         |                                                                    |
+------------------------------------+--------------------------------------------------------------------+

Software arms a partition after it has seen the done bit or a clear busy bit.
The accumulator contents after an abort are undefined, and profile 0 of the
next occasion overwrites them. At the top an abort also releases the partition
from its sample port, as given in the specification, section 3.1.

8 Requests that meet on one resource
====================================

Where requests can meet on one resource, the outcome or the freedom of order is
listed below.

+------------------------------------+--------------------------------------------------------------------+
| Requests                           | Outcome                                                            |
+====================================+====================================================================+
| Two or more ports start an         | A port requests its destination from the second cycle after its    |
| occasion for one partition close   | head beat is accepted into an empty slice. In each cycle in which  |
| together                           | the partition is armed and not held, the lowest requesting port is |
|                                    | granted, so a port that requests a cycle earlier wins over a lower |
|                                    | one. The others wait with the beat held and stop accepting once    |
|                                    | their slices are full (two beats).                                 |
+------------------------------------+--------------------------------------------------------------------+
| A port starts an occasion for a    | It waits until that occasion is complete and the partition is      |
| partition that another port holds  | armed again. A lower port that waits for the same partition then   |
|                                    | wins.                                                              |
+------------------------------------+--------------------------------------------------------------------+
| APB and partitions on the table in | One access a cycle. APB goes first, then the partitions in round   |
| one cycle                          | robin.                                                             |
+------------------------------------+--------------------------------------------------------------------+
| APB write and a partition read of  | Ordered by the cycle in which each wins the table arbiter. A read  |
| one entry                          | that wins earlier returns the old value. In one cycle the write    |
|                                    | goes first and the read returns the new value.                     |
+------------------------------------+--------------------------------------------------------------------+
| TABLE write during an occasion     | Each read returns the entry as it stands in the cycle it is        |
|                                    | served. A signature takes all its fields from one read of its      |
|                                    | entry, so it never mixes two writes. The rules for software and    |
|                                    | for a verifier follow the table.                                   |
+------------------------------------+--------------------------------------------------------------------+
| CFG_p write during an occasion     | Used by the next arm only.                                         |
+------------------------------------+--------------------------------------------------------------------+
| Four partitions on the report      | Round robin, one word at a time. Order within a partition is kept, |
| merger                             | and order between partitions is free.                              |
+------------------------------------+--------------------------------------------------------------------+
| Event and write-1-to-clear of one  | The bit stays set. By section 6.1, for a bit that is 0 before its  |
| IRQ_STATUS bit in one cycle        | event, a clear leaves the bit set exactly when a read with the     |
|                                    | same timing returns it as 0.                                       |
+------------------------------------+--------------------------------------------------------------------+
| Several framing errors of one      | Each is counted (section 6.3).                                     |
| partition in one cycle             |                                                                    |
+------------------------------------+--------------------------------------------------------------------+

A partition reads each table entry once for an occasion, in its detection
phase, which begins well after the occasion's last beat has reached the
partition (specification, section 2.6). STATUS does not show that phase, so a
TABLE write during an occasion can reach some of its signatures and miss
others. Software that needs one table for a whole occasion follows
one of the two rules below.

* It writes the table while every partition reads busy = 0 in STATUS, and arms
  no partition until the writes have completed.
* It reads STATUS and writes only if every partition reads busy = 0 or
  held = 1. The last TABLE write must complete (``pready`` high) within 500
  ``clk`` cycles of the setup cycle of that STATUS read, which is 100 ``pclk``
  cycles at the nominal clocks, and no arm may be written in between. The
  held bit falls as the occasion's last beat leaves the sample port, so a
  partition that was held at the read makes no table request within that
  time.

A verifier at the top ports takes a TABLE write as overlapping an occasion
when the write completes after the occasion's last beat is accepted at its
sample port and starts (``psel`` high) before the occasion's summary word is
accepted on the report stream. For a signature whose entry has an overlapping
write, it accepts the outcome that any value of the entry during that time
gives, a detection word or none, and it finds the peak's bin with the d of
that same value. Every other signature must report exactly as its entry
gives, and the summary word must count the detection words sent.

A verifier at the top ports does not see the cycle in which an abort written
to CONTROL reaches its partition. It takes the noise floor of the aborted
occasion as 0 when the aborting write completes less than 520 ``clk`` cycles
after the occasion's last beat is accepted at its sample port, takes the
registered floor when the write starts 540 or more cycles after it, and
accepts either in between (``SORT_DEPTH`` = 32). In release 1.1 it takes a
beat accepted at the sample port before ``psel`` of that write rises as
counted and a beat accepted after ``pready`` rises as not counted, and accepts
either value of the power-saturated flag when only beats accepted in between
were clipped.
For the energy-saturated flag of an aborted occasion it follows the
specification, section 13.1.

It likewise takes a write of 1 to the done or overload bit of partition p as
meeting the bit's event when the write completes after the occasion's last
beat was accepted at its sample port (after the start of the aborting write,
for an aborted occasion) and starts before the summary word appears with
``rpt_tvalid`` high. Either value of the bit is then accepted afterwards. A
write that completes earlier leaves the bit set by the event, and one that
starts after the word has appeared clears it.

9 Resets
========

9.1 When each domain is in reset
--------------------------------

The core (all ``clk`` registers) enters reset when ``rst_n`` falls, which
clears the reset synchronizer at once. The control logic of the top resets from
the second rising ``clk`` edge after the fall and the partitions from the
third. After ``rst_n`` rises, the control logic of the top runs from the fourth
or fifth ``clk`` edge, and the partitions one edge later. The ``pclk`` side
sees the core in reset from the second or third ``pclk`` edge after the fall
of ``rst_n`` until the fourth or fifth ``pclk`` edge after its rise.

The APB side enters reset when ``presetn`` falls and runs again from the third
or fourth ``pclk`` edge after it rises. The bridge then serves any access phase
(``psel`` and ``penable`` high), including one whose setup phase came during
the reset.

A partition on its own registers ``rst_n`` once. It is in reset from the cycle
after the one in which ``rst_n`` is first sampled low. Its outputs are 0 from
the second cycle after ``rst_n`` falls through the first cycle after it
rises.

No port accepts a transfer while the logic behind it is in reset. The ports
hold the values below during a reset.

+------------------------------------------+--------------------------------------------------------------+
| Port                                     | In reset                                                     |
+==========================================+==============================================================+
| ``smpN_tready``, ``in_tready``           | 0                                                            |
+------------------------------------------+--------------------------------------------------------------+
| ``rpt_tvalid`` (top and partition)       | 0                                                            |
+------------------------------------------+--------------------------------------------------------------+
| ``thr_req``, ``sts_busy``, ``sts_done``, | 0                                                            |
| ``sts_error``                            |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``pready``, ``pslverr`` while the APB    | 0                                                            |
| side is in reset                         |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``pready``, ``pslverr`` while the        | 1 after one wait state, which ends the transfer with an      |
| ``pclk`` side sees the core in reset     | error                                                        |
+------------------------------------------+--------------------------------------------------------------+
| ``irq``                                  | 0 while the APB side is in reset                             |
+------------------------------------------+--------------------------------------------------------------+

A beat or word that was accepted before a reset took hold, in the first two
cycles after ``rst_n`` falls, is lost with the rest of the core's state.

9.2 One reset alone
-------------------

The effect of each reset alone is listed below.

+--------------------------------+------------------------------------+------------------------------------------+
| State                          | ``rst_n`` alone                    | ``presetn`` alone                        |
+================================+====================================+==========================================+
| Occasions in progress          | Lost, with no summary word         | Continue                                 |
+--------------------------------+------------------------------------+------------------------------------------+
| Beats in slices, queued        | Lost                               | Kept                                     |
| reports                        |                                    |                                          |
+--------------------------------+------------------------------------+------------------------------------------+
| CFG_p, IRQ_ENABLE, IRQ_STATUS, | 0                                  | Kept                                     |
| COUNT_p, LAST_p                |                                    |                                          |
+--------------------------------+------------------------------------+------------------------------------------+
| Threshold table                | Kept                               | Kept                                     |
+--------------------------------+------------------------------------+------------------------------------------+
| APB transfer in progress       | Completes by the fifth ``pclk``    | Abandoned. The core completes the access |
|                                | edge after the fall, with          | but does not acknowledge it, so a write  |
|                                | ``pslverr`` and a read returning   | that reached the core takes effect.      |
|                                | 0. Where the core had completed    |                                          |
|                                | the access before the reset        |                                          |
|                                | reached the bridge, its            |                                          |
|                                | acknowledge arrives first and the  |                                          |
|                                | transfer completes normally. A     |                                          |
|                                | table write that reached the core  |                                          |
|                                | before the reset has taken effect. |                                          |
+--------------------------------+------------------------------------+------------------------------------------+
| ``irq``                        | Falls within a few ``pclk`` cycles | 0, then follows the registers again      |
+--------------------------------+------------------------------------+------------------------------------------+

After ``presetn`` alone the bridge raises no new request until it sees the
core's acknowledge low, and a transfer offered in the first cycle after the
reset ends is served normally. After ``rst_n``, a transfer whose setup phase is
sampled at the fifth ``pclk`` edge after the rise or later is served normally.
One whose setup phase is sampled earlier may end with ``pslverr``. At the first
to third edge it always does, and at the fourth it can end either way.

9.3 Minimum lengths
-------------------

Each reset must be held low for at least the lengths below. They cover the
reset tree and flush the synchronizers that have no reset of their own, as
derived in the specification, section 6.2.

+--------------------------+------------------------------------------------------------------------+
| Reset                    | Minimum length                                                         |
+==========================+========================================================================+
| ``rst_n``                | 5 ``pclk`` periods and 16 ``clk`` periods (25 ns at nominal clocks)    |
+--------------------------+------------------------------------------------------------------------+
| ``presetn``              | 4 ``pclk`` periods                                                     |
+--------------------------+------------------------------------------------------------------------+
| ``rst_n`` of a partition | 1 ``clk`` cycle, since the partition registers it once and every       |
| on its own               | control register resets synchronously                                  |
+--------------------------+------------------------------------------------------------------------+

10 Throughput
=============

With 64 profiles an occasion completes within 35,000 ``clk`` cycles, from its
first accepted beat to its summary word on the report stream. This holds with
all four partitions running at once, as long as each sample port offers a beat
in each cycle and ``rpt_tready`` stays high. The partition alone meets the same
bound from its first accepted beat to its summary word accepted on its
``rpt_`` port, as long as ``rpt_tready`` stays high and every table response
arrives at most 8 cycles after its request was accepted. The top's table
meets that latency except when APB accesses add to the wait, which is rare
(specification, section 3.3). The measured figures are given in the
specification, section 4, and the bound for a full table in section 10.7.
