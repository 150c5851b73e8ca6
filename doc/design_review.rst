.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their fixes
.. ----------------------------------------------------------------------------

=============
Design review
=============

1 Plan review
=============

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show, each with its failing case
(R1 to R10). A second review of the plan added cases C1 to C6. Each finding
held for the plan, and its fix is part of the specification.

The findings are listed below. The table reflects the design's present state
and names the bench run or flow run that covers each finding, without
recording its result.

+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| Finding | Failing case                                 | Severity | Fix                                      | Covering test or run           |
+=========+==============================================+==========+==========================================+================================+
| R1      | Four partitions report at once and the       | high     | rpt_tid carries the partition number, so | top_tb +test=workload          |
|         | merger interleaves their words. The first    |          | each partition's occasion is a packet of |                                |
|         | rpt_tlast closes a packet that holds         |          | its own and packets of different         |                                |
|         | detections of other partitions, so they are  |          | partitions may interleave.               |                                |
|         | filed under the wrong occasion.              |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2      | A partition is aborted while its port is at  | high     | A profile ends at tlast or at its 512th  | top_tb +test=abort, top_tb     |
|         | beat 200 of a profile. The port stalls until |          | beat. An aborted grant makes the port    | +test=framing, occ_tb          |
|         | tlast and blocks its traffic for every       |          | discard to the end of the profile and    | +test=framing                  |
|         | partition, and after the next arm the rest   |          | releases it. A missing tlast starts a    |                                |
|         | of the profile lands in the new occasion. A  |          | discard of beats with the same tag.      |                                |
|         | missing tlast likewise pours the next        |          |                                          |                                |
|         | profile into the wrong partition.            |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3      | Two ports queue occasions for one partition. | medium   | A port holds a partition for a whole     | top_tb +test=contention        |
|         | Arbitration by profile lets the second port  |          | occasion. The grant is given only at a   |                                |
|         | win at the first tlast, and its profile is   |          | profile with repetition 0 and antenna 0, |                                |
|         | added into the first occasion without an     |          | and the lowest port wins.                |                                |
|         | error.                                       |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4      | Signature, bin index, window and an energy   | medium   | One 44-bit layout in both revisions. The | occ_tb +test=saturate          |
|         | of up to 31 bits need 49 to 51 bits, more    |          | timing advance is the offset in the      |                                |
|         | than the 44-bit word, and the merger has no  |          | window, and window code 7 marks the      |                                |
|         | way to find the summary word.                |          | summary word.                            |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5      | The IR-drop split disagreed with the limits, | high     | 0.5% in a partition and 2.5% at the top. | sign-off ir, runs 008 (0.33%)  |
|         | and at the planned power density the top's   |          | Each 16 um pad is modelled as source     | and 106 (1.82%); make          |
|         | drop exceeded its share with single feed     |          | points on the M9 straps under it, and    | check-ir-split (2.11%)         |
|         | points and with pad-sized feeds.             |          | the top grid's drop is run before the    |                                |
|         |                                              |          | outline is frozen.                       |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6      | With macro area counted, the outline starts  | medium   | Utilization is the standard-cell area    | flow run of prach_occ,         |
|         | at 49.4% and revision B reaches only 52.1%   |          | over the core less the macros. The       | revisions A and B              |
|         | instead of 54%.                              |          | partition core is 63.1 um x 125.3 um     | (utilization)                  |
|         |                                              |          | and the top 327.9 um x 173.9 um.         |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7      | Type A with d = 32 adds window s + 32 twice, | medium   | A window index that repeats one already  | occ_tb +test=doppler           |
|         | so a strong preamble in window 37 is also    |          | taken is combined once.                  |                                |
|         | reported as signature 5. With d = 0 half of  |          |                                          |                                |
|         | all signatures pass at a scale of 2.         |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8      | Four detecting partitions ask for 1.33 table | low      | thr_req and thr_ready form a handshake   | top_tb +test=workload          |
|         | reads a cycle against one access, and a      |          | with at most two requests in flight.     |                                |
|         | single request register lets a second        |          | Detection is budgeted at 256 cycles with |                                |
|         | prefetch overwrite the first.                |          | four partitions, and the detector stalls |                                |
|         |                                              |          | on a full output buffer.                 |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9      | After one cycle of back-pressure a push and  | low      | The push wins the bank and the pop       | top_tb +test=fifo, top_tb      |
|         | a pop meet on the same report bank in every  |          | retries in the next cycle, behind a      | +test=fifo_drain               |
|         | cycle, and a word is lost or misread.        |          | 2-entry prefetch. The FIFO holds 63      |                                |
|         |                                              |          | words, so the write after a read of a    |                                |
|         | A FIFO of 64 words is filled with rpt_tready |          | full FIFO lies in the other bank and the |                                |
|         | low, then drained with rpt_tready high while |          | stream carries one word a cycle          |                                |
|         | every partition keeps pushing. The word      |          | (specification, 3.2).                    |                                |
|         | pushed after each read lands in the bank of  |          |                                          |                                |
|         | the read due then, every third read retries, |          |                                          |                                |
|         | and rpt_tvalid is low after every second     |          |                                          |                                |
|         | word.                                        |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10     | A partition grid on M7 would pass the        | low      | The partition's limits set its top       | flow run of prach_occ (grid)   |
|         | limits, although partitions own only M1 to   |          | supply layer to M6.                      |                                |
|         | M6.                                          |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C1      | Revision A, type A, signature 5, d = 10. The | high     | Revision A also compares the stored      | occ_tb +test=doppler           |
|         | preamble's peak moves to window 15 at offset |          | peaks of all taken windows and reports   |                                |
|         | 9, while window 5 holds only noise that      |          | the offset of the largest. The window    |                                |
|         | peaks at offset 2. The signature is detected |          | field stays 0.                           |                                |
|         | and reports timing advance 2 instead of 9.   |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C2      | An occasion of 64 profiles is aborted in     | high     | Every occasion starts with repetition 0  | top_tb +test=abort, top_tb     |
|         | profile 20. The discard ends with that       |          | and antenna 0. A port without a grant    | +test=abort_rearm              |
|         | profile, and profiles 21 to 63 stall the     |          | discards profiles with any other tag as  |                                |
|         | port until the next arm and are then added   |          | stray profiles, and the partition's      |                                |
|         | into the new occasion without an error.      |          | input slice is emptied at the abort. The |                                |
|         |                                              |          | abort discard ends before a profile that |                                |
|         | P = 3, and the abort comes 20 cycles after   |          | starts with repetition 0 and antenna 0,  |                                |
|         | profile 0. After the next arm a whole        |          | unless nothing of the aborted occasion   |                                |
|         | occasion arrives. The discard takes its      |          | was forwarded, and at a profile 0 tail   |                                |
|         | profile 0, its other two profiles count as   |          | once its partition is armed              |                                |
|         | stray profiles, and the arm is left for the  |          | (specification, 3.1).                    |                                |
|         | occasion after it.                           |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C3      | With 64 profiles the accumulated peaks of    | medium   | Peaks are compared within a window at 32 | occ_tb +test=saturate, occ_tb  |
|         | noise (19,200,000) and signal (185,600,000)  |          | bits and stored shifted right by         | +test=doppler                  |
|         | both exceed the 24-bit peak field.           |          | ceil(log2 P), which always fits 24 bits. |                                |
|         | Saturation makes them tie and truncation     |          | Ties go to the lowest offset and to the  |                                |
|         | lets the noise win, so the window and timing |          | first window in order.                   |                                |
|         | advance are wrong.                           |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C4      | Port 0 sends two occasions back to back to   | high     | The crossbar counts profiles with the    | top_tb +test=contention        |
|         | partition 0 while port 1 waits. The grant    |          | active configuration and closes the      |                                |
|         | ends only when the partition leaves the      |          | grant as it forwards the occasion's last |                                |
|         | accumulate phase, so the first beats of port |          | beat. Each arm admits one grant.         |                                |
|         | 0's second occasion enter the partition's    |          |                                          |                                |
|         | slice and are later followed by port 1's     |          |                                          |                                |
|         | profile.                                     |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C5      | Profile 5 of 64 carries an extra beat with   | high     | After a missing tlast, beats with the    | occ_tb +test=framing, top_tb   |
|         | tlast on beat 513. The extra beat counts as  |          | ended profile's tag are discarded up to  | +test=framing, top_tb          |
|         | a profile, the occasion ends one profile     |          | their tlast and never counted, in the    | +test=tail_rearm               |
|         | early, and every later occasion is shifted   |          | partition and in each port's framer. A   |                                |
|         | by one profile without an error.             |          | port without a grant ends that drop at a |                                |
|         |                                              |          | beat with repetition 0 and antenna 0     |                                |
|         | P = 1 and the profile ends without tlast.    |          | while the partition it names is armed    |                                |
|         | After the partition is armed again, the port |          | (specification, 3.1). Profiles left over |                                |
|         | drops the next occasion whole as the tail,   |          | from a shortened occasion reach a port   |                                |
|         | since it carries the same tag, and every     |          | without a grant and are discarded as     |                                |
|         | later occasion is reported under the arm     |          | stray profiles.                          |                                |
|         | written for the one before it.               |          |                                          |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C6      | A partition is aborted in the detection      | medium   | An abort in any busy phase stops new     | occ_tb +test=abort, top_tb     |
|         | phase after five detection words. No summary |          | table requests and detections, lets      | +test=abort                    |
|         | word ends the packet, so the next occasion's |          | queued words leave and sends exactly one |                                |
|         | words join it, or control waits for a        |          | summary word with the aborted flag. The  |                                |
|         | summary word that never comes.               |          | next arm is taken only after it.         |                                |
+---------+----------------------------------------------+----------+------------------------------------------+--------------------------------+

2 Revision B review
===================

An independent review of the revision B specification reported faults B1 to
B9, each with its failing case, and five open questions. Each fault held, and
its fix is part of the specification and the interface specification.

The findings are listed below, in the form of the table above. A test named
``test_`` is a unit test of the reference model in ``tests/test_model.py``. A
bench test named ``typeb_`` is a directed test of the revision B bench, which
is not yet written, so until it is, a finding is covered at the ports only
where the table names another run.

+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| Finding | Failing case                               | Severity   | Fix                                        | Covering test or run                                      |
+=========+============================================+============+============================================+===========================================================+
| B1      | A revision A table with an entry of set    | medium     | Code 2 is reserved in revision A and       | tests/test_model.py::test_revision_a_table_in_revision_b, |
|         | type 2 combines w0 alone in revision A and |            | treated as unrestricted, and software      | occ_tb +test=typeb_rev_a_table                            |
|         | the type-B set in revision B, so revision  |            | writes 0 for an unrestricted entry. A      |                                                           |
|         | B can detect where revision A does not,    |            | table of codes 0, 1 and 3 gives the same   |                                                           |
|         | although the specification said that a     |            | windows, energies, detections and timing   |                                                           |
|         | revision A table gives the same windows.   |            | advances in both revisions, and only the   |                                                           |
|         | The interface listed code 2 as             |            | window code of type-A detections differs   |                                                           |
|         | unrestricted in revision A and the         |            | (specification, 10.5).                     |                                                           |
|         | specification as reserved, and type-A      |            |                                            |                                                           |
|         | detections report codes 1 and 2 in         |            |                                            |                                                           |
|         | revision B but 0 in revision A.            |            |                                            |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B2      | A detection word gives the signature, the  | medium     | The bin is 16w + offset, with w from the d | tests/test_model.py::test_peak_bin_from_window_code,      |
|         | window code and the timing advance. The    |            | of the entry that the partition read. It   | tests/test_model.py::test_table_write_during_detection,   |
|         | bin of the peak also needs d, which only   |            | is not defined for a word whose entry was  | occ_tb +test=typeb_window_codes, top_tb                   |
|         | the table holds, and a TABLE write during  |            | written while its partition was in         | +test=typeb_table_write                                   |
|         | detection leaves open which d the          |            | detection, and software avoids that by the |                                                           |
|         | partition used.                            |            | rule of interface section 8                |                                                           |
|         |                                            |            | (specification, 10.4).                     |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B3      | Software was to write the table only while | low-medium | Two rules in STATUS terms. Either every    | occ_tb +test=typeb_first_request, top_tb                  |
|         | no partition is in detection, but STATUS   |            | partition reads busy = 0 and none is armed | +test=typeb_table_write. The rule concerns port timing,   |
|         | shows only busy and held, so software      |            | until the writes complete, or every        | which the model does not hold.                            |
|         | cannot see that phase.                     |            | partition reads busy = 0 or held = 1 and   |                                                           |
|         |                                            |            | the last write completes within 500 clk    |                                                           |
|         |                                            |            | cycles of the STATUS read. The first table |                                                           |
|         |                                            |            | request comes two cycles into DETECT, more |                                                           |
|         |                                            |            | than 512 cycles after the last beat and    |                                                           |
|         |                                            |            | the fall of held (interface specification, |                                                           |
|         |                                            |            | section 8).                                |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B4      | "Taken window" meant the windows left      | low        | Taken windows are defined once, as those   | tests/test_model.py::test_type_b_masked_windows_not_read, |
|         | after skipping in one place and those left |            | left after skipping and masking. The d     | occ_tb +test=typeb_mask_reads                             |
|         | after the mask in another, and the reads   |            | table reads "after skipping", and a masked |                                                           |
|         | of a partly masked entry were not given.   |            | window is not read (specification, 2.6 and |                                                           |
|         |                                            |            | 10.3). The model counts reads the same     |                                                           |
|         |                                            |            | way.                                       |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B5      | A type-B entry with w0 masked and the      | low        | While the mask keeps w0, revision B        | tests/test_model.py::test_type_b_entry_in_revision_a,     |
|         | energy in w0 detects in revision A and not |            | detects whenever revision A does. With w0  | occ_tb +test=doppler on revision A (entry 29 has set type |
|         | in revision B, and an entry masked         |            | masked no order holds, as the              | 2 with w0 masked)                                         |
|         | entirely detects only in revision A,       |            | specification now states (10.5).           |                                                           |
|         | against the statement that a type-B entry  |            |                                            |                                                           |
|         | detects less often in revision A.          |            |                                            |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B6      | Detection times counted buffer reads only, | low        | A signature takes the larger of its read   | tests/test_model.py::test_detection_time_table_limit,     |
|         | 192 cycles for revision A. The table gives |            | count and (L + 3) / 2 cycles               | top_tb +test=typeb_full_rate                              |
|         | a partition two entries every L + 3        |            | (specification, 2.6). Section 10.7 gives   |                                                           |
|         | cycles, so u_occ0 at L = 8 takes 5.5       |            | the worst case of both revisions in one    |                                                           |
|         | cycles a signature, 352 cycles in revision |            | table, 352 cycles of detection and about   |                                                           |
|         | A as in revision B.                        |            | 33,675 for the occasion.                   |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B7      | The bound for a partition alone had no     | low        | The bound holds while every table response | tests/test_model.py::test_detection_time_table_limit,     |
|         | condition on the table latency. At a       |            | arrives at most 8 cycles after its request | occ_tb +test=typeb_table_latency                          |
|         | latency of 60 cycles detection takes about |            | is accepted, which the top meets except    |                                                           |
|         | 2,000 cycles and the occasion exceeds      |            | for rare APB waits (interface, section     |                                                           |
|         | 35,000.                                    |            | 10).                                       |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B8      | "Index" named both a window number (0 to   | low        | Bits 43:41 are the window code, the        | tests/test_model.py::test_peak_bin_from_window_code,      |
|         | 63) and the position in w0 to w4 (0 to 4)  |            | position 0 to 4 in w0 to w4, and 0 to 63   | occ_tb +test=typeb_window_codes                           |
|         | that bits 43:41 report.                    |            | are window numbers, in both documents.     |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+
| B9      | The skip rule and d table, the window      | low        | Each rule stands in one place and the      | None, since the fault is in the wording. The documents    |
|         | codes, the ID value, the read counts and   |            | others refer to it. Section 10.7 uses the  | build with docutils at --halt=2.                          |
|         | the table-write rule each stood in two to  |            | 522-cycle window pass of depth 32, which   |                                                           |
|         | five places, and section 10.7, labelled    |            | also accounts for the two cycles between   |                                                           |
|         | SORT_DEPTH = 32, used the window pass of   |            | the measured 33,477 and 33,475.            |                                                           |
|         | depth 64.                                  |            |                                            |                                                           |
+---------+--------------------------------------------+------------+--------------------------------------------+-----------------------------------------------------------+

The open questions are answered in the documents as listed below.

+----------+------------------------------------------------+----------------------------------------------------------+----------------------------+
| Question | Open question                                  | Answer                                                   | Section                    |
+==========+================================================+==========================================================+============================+
| Q1       | Is the table latency of 5 cycles at u_occ0 and | It is the latency without a wait. Each cycle of wait     | Specification, 3.3         |
|          | u_occ1 fixed at the partition pins, or does it | adds one, so L = 5 + w there and 3 + w at u_occ2 and     |                            |
|          | include the wait in the arbiter?               | u_occ3, with w from 0 to 3 in round robin.               |                            |
+----------+------------------------------------------------+----------------------------------------------------------+----------------------------+
| Q2       | Does the detector request table entries before | No. The first request comes two cycles after DETECT      | Specification, 2.6         |
|          | the DETECT phase?                              | begins, more than 512 cycles after the last beat (about  |                            |
|          |                                                | 530).                                                    |                            |
+----------+------------------------------------------------+----------------------------------------------------------+----------------------------+
| Q3       | How many stage cycles do the report buses of   | One register slice in the north strip, one cycle more    | Specification, 3.2 and 3.3 |
|          | u_occ0 and u_occ1 pass?                        | than u_occ2 and u_occ3. Their table requests also pass   |                            |
|          |                                                | one slice and the responses one top_stage register.      |                            |
+----------+------------------------------------------------+----------------------------------------------------------+----------------------------+
| Q4       | Is a masked window read?                       | No. Only taken windows are read.                         | Specification, 2.6 and     |
|          |                                                |                                                          | 10.3                       |
+----------+------------------------------------------------+----------------------------------------------------------+----------------------------+
| Q5       | At the top ports, may a verifier accept either | Yes, for that signature only. A write overlaps when it   | Interface, section 8       |
|          | the old or the new entry for a signature whose | completes after the occasion's last beat at its sample   |                            |
|          | TABLE write overlaps detection?                | port and starts before its summary word on the report    |                            |
|          |                                                | stream. Every other signature must match exactly.        |                            |
+----------+------------------------------------------------+----------------------------------------------------------+----------------------------+

3 Release 1.1 review
====================

An independent review of release 1.1 worked the new rules of the
specification, section 13, and of the interface specification, sections 6.2
and 6.3, through concrete cases cycle by cycle. It reported faults E1 to
E10, each with its failing case, before the RTL of release 1.1 was written.
The fixes below were applied to the specification, the interface
specification and the integration notes, with the departures listed after
the table.

The findings are listed below, in the form of the tables above. Each covering
test is a case of the overload run of the partition bench or the top bench.

+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| Finding | Failing case                                 | Severity | Fix                                          | Covering test or run                         |
+=========+==============================================+==========+==============================================+==============================================+
| E1      | P = 1 (cfg_antennas and cfg_repetitions 0),  | medium   | Counted beats are defined as the beats that  | occ_tb +test=overload, case profile0: P = 1  |
|         | cfg_input_shift 0 and one beat with I = 0,   |          | framing counts (interface specification,     | and P = 4 with one clipped bin in profile 0  |
|         | Q = 8192, a bin power of 2^26 that is        |          | 3.3), which the accumulator writes in        | only, flag [4] = 1 in both.                  |
|         | clipped. Section 13.1 counts the beats that  |          | profile 0 and adds in later profiles         |                                              |
|         | the accumulator adds, and section 2.3 writes |          | (specification, 13.1).                       |                                              |
|         | profile 0 without adding, so by the text     |          |                                              |                                              |
|         | flag [4] stays 0. Every clip in profile 0 of |          |                                              |                                              |
|         | a longer occasion is lost the same way.      |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E2      | Abort strobe in cycle a of ACCUM, and the    | medium   | The ABORT phase also waits until the input   | occ_tb +test=overload, case abort_accum: a   |
|         | last counted beat, accepted in cycle a - 1,  |          | stage and the read-add-write pipeline have   | clipped beat in cycle a - 2, a - 1, a or     |
|         | clipped. Its flag rises in cycle a + 4. The  |          | drained, and after an abort in ACCUM or      | a + 1, one occasion each, flag [4] = 1, 1,   |
|         | ABORT phase waits only for table responses,  |          | DRAIN the summary word is queued from        | 0, 0. Case abort_drain: abort one and two    |
|         | none is in flight, and the summary word may  |          | cycle a + 4 at the earliest. The word        | cycles after a clipped last beat,            |
|         | be queued from cycle a + 3. Section 13.1     |          | carries flag [4] for every counted beat and  | flag [4] = 1.                                |
|         | says both that such a clip is always in the  |          | flag [5] for every write and insertion made  |                                              |
|         | word and that the word carries the flags as  |          | (specification, 2.1 and 13.1, interface      |                                              |
|         | seen up to the abort. An abort in the first  |          | specification, section 7).                   |                                              |
|         | cycles of DRAIN meets the same gap.          |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E3      | Abort strobe in cycle a of WINDOW, and the   | medium   | Every write and insertion up to cycle a is   | occ_tb +test=overload, case abort_window:    |
|         | only clipping window is due to be written in |          | made, since cfg_abort is registered at the   | one clipping signature window written in     |
|         | cycle a + 1. The pass may write in cycles a  |          | pin, those due in cycles a + 1 and a + 2 may | cycle w, abort swept from w - 4 to w + 4,    |
|         | to a + 2 but need not, the word reports      |          | be made, and none later, so flag [5] is free | flag [5] = 1 for a >= w, free for a = w - 1  |
|         | every write made, and windows at or after    |          | only for a clip due in those two cycles. The | and w - 2, 0 for a <= w - 3. Case            |
|         | the abort are not judged, so flag [5] is 0   |          | write cycle of signature window s and the    | abort_noise: the same for a noise value.     |
|         | by one sentence and 1 by another. The        |          | insertion cycle of noise value j are given   |                                              |
|         | cycle in which a window is written is not    |          | from the cycle of the last counted beat      |                                              |
|         | given, so a bench cannot place an abort      |          | (specification, 13.1 and section 4).         |                                              |
|         | against a window at all.                     |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E4      | Top bench: CONTROL aborts partition 0 while  | medium   | A verifier rule in the interface             | top_tb +test=overload, case abort: abort     |
|         | port 0 sends clipped beats. The abort        |          | specification, section 8. Beats accepted at  | writes at random offsets against clipped     |
|         | reaches the partition in a clk cycle that no |          | the sample port before the write's psel      | beats and around the window pass, each       |
|         | port shows, between psel and pready of the   |          | rises count, beats accepted after pready     | summary word checked against the rule.       |
|         | write, and the text gives no rule for which  |          | rises do not, and flag [4] is free when only |                                              |
|         | beats count. In release 1.0 this showed in   |          | beats in between clip. Flag [5] is 0 when    |                                              |
|         | no report, but flag [4] now shows it, and    |          | the write completes before the occasion's    |                                              |
|         | flag [5] depends in the same way on where    |          | last profile ends at its sample port,        |                                              |
|         | the abort falls in the window pass.          |          | complete when it starts 600 or more clk      |                                              |
|         |                                              |          | cycles after the last beat is accepted       |                                              |
|         |                                              |          | there, and free in between if a window       |                                              |
|         |                                              |          | clips.                                       |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E5      | Top bench: software writes 0x100 to          | low      | Done and overload are set in the cycle in    | top_tb +test=overload, case clear_race:      |
|         | IRQ_STATUS while the summary word of         |          | which the summary word is written into its   | writes of 0x100 swept from before the last   |
|         | partition 0 with flag [4] is written into    |          | bank. The interface specification, section   | beat to after the summary word reaches       |
|         | the merger FIFO. The event wins in one       |          | 8, gives the span in which a write of 1      | rpt_tdata, checked against the rule.         |
|         | cycle, but neither that cycle nor the one in |          | meets the event, and only there are both     |                                              |
|         | which the clear lands shows at a port, and   |          | values accepted.                             |                                              |
|         | written into the FIFO can mean the push or   |          |                                              |                                              |
|         | the bank write one cycle later               |          |                                              |                                              |
|         | (specification, 3.2). A bench cannot judge a |          |                                              |                                              |
|         | later read of 0 or 1.                        |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E6      | presetn is held low while IRQ_STATUS bit 8   | low      | Section 13.2 refers to the interface         | top_tb +test=overload, case irq: an overload |
|         | and IRQ_ENABLE bit 8 are set, and presetn    |          | specification instead of restating the irq   | event with its enable set, then cleared,     |
|         | keeps both. Section 13.2 says irq is high    |          | rule, and the interface specification,       | then presetn alone with the bit set, irq     |
|         | while a bit and its enable are set, and the  |          | section 6.3, bounds the delay in pclk edges  | checked against the bound.                   |
|         | interface specification says irq is 0 while  |          | and names the APB reset.                     |                                              |
|         | the APB side is in reset (9.1). It also says |          |                                              |                                              |
|         | irq follows a few pclk cycles late (6.3),    |          |                                              |                                              |
|         | with no bound that a bench can check.        |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E7      | An occasion is aborted, which leaves the     | low      | The interface specification, section 3.3,    | occ_tb +test=overload, case stale: after an  |
|         | accumulator undefined. The next has P = 1    |          | names the noise floor and flag [5] with the  | early tlast in profile 0 the bench takes     |
|         | and tlast on beat 10, so bins 22 to 1,023    |          | detections as not defined after an early     | flag [5] and the noise floor as free and     |
|         | keep the undefined contents. Their window    |          | tlast in profile 0.                          | still checks flag [4].                       |
|         | energies may clip, and flag [5] cannot be    |          |                                              |                                              |
|         | predicted, while the interface               |          |                                              |                                              |
|         | specification, section 3.3, leaves only the  |          |                                              |                                              |
|         | detections undefined.                        |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E8      | SORT_DEPTH = 32.                             | low      | Section 13.1 states this and names a depth   | occ_tb +test=overload, case noise_only at    |
|         | N(j) = S(j) >> (1 + cfg_window_shift), and   |          | at which the noise check acts alone, so that | SORT_DEPTH = 48: both shifts 0, P = 1, bins  |
|         | S(j) is the sum of signature windows 2j and  |          | the mutant is either killed there or         | 80 to 99 at I = 2860, Q = 2932 (16,776,224), |
|         | 2j + 1, so N(j) of 2^28 or more needs one of |          | recorded as equivalent at 32.                | N(4) = 268,435,967 clips and                 |
|         | them at 2^28 or more. Every noise clip comes |          |                                              | energy(5) = 268,419,584 does not,            |
|         | with a signature clip written no later, so a |          |                                              | flag [5] = 1 and flag [4] = 0.               |
|         | mutant that ties the noise check to 0        |          |                                              |                                              |
|         | changes no output, and section 13.1 names a  |          |                                              |                                              |
|         | check that no test of the built depth can    |          |                                              |                                              |
|         | see.                                         |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E9      | SORT_DEPTH = 32, rank 31, 31 noise values    | low      | Section 13.1 says that the floor equals the  | occ_tb +test=overload, case exact: the       |
|         | below 2^28 - 1 and one of exactly 2^28 - 1.  |          | occasion's noise value of its rank and can   | case at the left, floor 0xFFFFFFF and        |
|         | The strict compare drops that insertion, and |          | read 2^28 - 1 with flag [5] at 0.            | flag [5] = 0.                                |
|         | entry 31 keeps its initial all ones. The     |          |                                              |                                              |
|         | floor then holds no noise value of the       |          |                                              |                                              |
|         | occasion, against section 13.1, although it  |          |                                              |                                              |
|         | reads the same 2^28 - 1 with flag [5] at 0.  |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| E10     | A chip test reads ID of a release 1.1 part   | low      | The integration notes list the release 1.1   | top_tb +test=overload, case id: ID read in   |
|         | as 0x5052_201A, while the integration notes, |          | values beside those of release 1.0.          | each revision.                               |
|         | section 10, give 0x5052_200A for revision A  |          |                                              |                                              |
|         | and no other value.                          |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+

Three fixes were applied differently from the proposal, as listed below.

=======  ========================================================================================
Finding  Applied fix
=======  ========================================================================================
E3       No cycle table of the window pass was added. The specification states that the writes
         and insertions due up to cycle a + 2 are made and none later, and gives the verifier's
         rule for an occasion aborted in the window phase: either value of flag [5] where a
         window clips, 0 where none clips.
E6       No cycle bound for ``irq`` was added. The overload bits reach ``irq`` as the other bits
         do, by the interface specification, section 6.3.
E8       The design follows the finding. Where a noise window is two whole signature windows
         (``SORT_DEPTH`` = 32) the partition judges the signature windows alone and has no
         noise-clip register, so case abort_noise applies only at other depths.
=======  ========================================================================================

The cases that the text already answers are listed below, with the answer
that a verifier takes from it.

+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Question | Case                                     | Answer                                                     | Section                    |
+==========+==========================================+============================================================+============================+
| Q6       | What does an overload bit read after its | Set. An event wins over a clear in the same cycle, as for  | Specification, 13.2.       |
|          | event and a write of 1 to it meet in one | every IRQ_STATUS bit. E5 gives the span in which a bench   | Interface, section 8       |
|          | cycle?                                   | at the ports accepts either value.                         |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Q7       | Is a clip on the last counted beat of a  | Yes. The flag rises five cycles after the beat and the     | Specification, 13.1        |
|          | complete occasion in its summary word?   | word follows the window pass. A beat after the last beat,  |                            |
|          |                                          | a discarded beat and a beat from the abort cycle on set    |                            |
|          |                                          | nothing.                                                   |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Q8       | Does a result of exactly 2^24 - 1 or     | No, only 2^24 or 2^28 and above. No bin power equals       | Specification, 13.1        |
|          | 2^28 - 1 set a flag?                     | 2^24 - 1 at input shift 0, 1 or 7, so a bench uses shift 2 |                            |
|          |                                          | with I = 181, Q = 8190 against I = 0, Q = 8192. No bin     |                            |
|          |                                          | clips at shift 8 or more. Exactly 2^28 - 1 needs P of 2 or |                            |
|          |                                          | more.                                                      |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Q9       | What happens when two partitions         | The merger writes their summary words in two cycles in     | Specification, 13.2        |
|          | overload in one cycle?                   | round robin. Each sets its own overload and done bit and   |                            |
|          |                                          | LAST_p in its own cycle, and the order is free.            |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Q10      | Does an arm in the cycle in which the    | No, it is ignored. The next arm that is taken clears them, | Specification, 13.1.       |
|          | summary word is accepted clear the       | so every summary word carries only its own occasion's      | Interface, section 7       |
|          | flags?                                   | clips.                                                     |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Q11      | Which reset clears the new bits?         | rst_n clears IRQ_STATUS, IRQ_ENABLE and LAST_p and presetn | Interface, sections 6.2    |
|          |                                          | keeps them. The partition's flags are cleared by the arm,  | and 9.2                    |
|          |                                          | which precedes every summary word.                         |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+
| Q12      | Can type-B combining set flag [5]?       | No. C has 31 bits and never clips, and flag [5] covers     | Specification, 2.10, 13.1  |
|          |                                          | only the window pass. The flags are the same in both       | and 13.3                   |
|          |                                          | revisions, and ID tells them apart (0x1A, 0x1B).           |                            |
+----------+------------------------------------------+------------------------------------------------------------+----------------------------+

4 Release 1.2 review
====================

An independent review of the spare plan (specification, section 14) had only
the requirements, that section, the cells that release 1.1's change added to
partition A with their places, and a trial placement of the partition's
spares on release 1.0's database. It worked the plan's counts, tie loads,
pins, names and layers through concrete cases and reported the faults S1 to
S6. The fixes were applied to section 14, the spare check and the flat
timing check.

The findings are listed below, in the form of the tables above.

+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| Finding | Failing case                                 | Severity | Fix                                          | Covering test or run                         |
+=========+==============================================+==========+==============================================+==============================================+
| S1      | 32 of release 1.1's 57 partition cells lie   | medium   | None to the plan, whose share of 1 to 2% of  | None. No change is mapped onto the spares in |
|         | in one 3.7 x 8.4 um patch. Mapped onto the   |          | the cells sets the density. Section 14.5     | this release, since the spares carry no      |
|         | trial spares, 34 of its 70 functions come    |          | states that the spares serve fixes of a few  | change yet.                                  |
|         | from groups beyond 22 um, up to 42 um away,  |          | cells and that a change of release 1.1's     |                                              |
|         | and 9 cells (OR3, AND4, OA222) have no spare |          | size needs new base layers, as release 1.1   |                                              |
|         | of their kind.                               |          | did.                                         |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| S2      | The top's largest distance, about 21 um, was | medium   | The spare check measures the largest         | ``make top-check-spares`` on the release 1.2 |
|         | estimated, not measured. A group mean 2 um   |          | distance on the final database of each level | build of both revisions.                     |
|         | north of its grid centre puts a cell at the  |          | and fails over 22 um, and reports the        |                                              |
|         | south core edge 22.3 um away, and a spare    |          | largest distance to a spare of each kind.    |                                              |
|         | register sits up to 6 um from its group's    |          | Section 14.2 gives the measured figures.     |                                              |
|         | mean.                                        |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| S3      | The stage takes release 1.1's fill out and   | medium   | None to the stage. Release 1.1's frozen      | ``signoff run`` of the four release 1.2      |
|         | fills again, so a frozen table that keeps    |          | tables kept placement over the same refill   | configurations (frozen check).               |
|         | placement against release 1.1's final        |          | and passed. The frozen check of release 1.2  |                                              |
|         | database sees fill cells removed, which      |          | shows whether fill counts.                   |                                              |
|         | ``except = ["spare_*"]`` does not cover.     |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| S4      | The plan's figures come from release 1.0's   | low      | Section 14.2 gives the figures of the        | ``make occ-check-spares`` and                |
|         | databases: six trial spares sit on sites     |          | release 1.2 build, on release 1.1's          | ``top-check-spares``, which print the        |
|         | that release 1.1's cells hold, and a channel |          | databases, from the spare check.             | groups, the count, the share and the         |
|         | crosses four grid rows, not about three.     |          |                                              | distances.                                   |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| S5      | No AO21 or OA21 of plain inputs makes a load | low      | Section 14.1 takes the register's own scan   | None. No change is mapped onto the spares in |
|         | enable select, SDFHx1 has only QN, and the   |          | select as the load enable (a spare is on no  | this release.                                |
|         | top group has no NOR2 or OR2, so a two-gate  |          | chain), with one inverter on QN, and an      |                                              |
|         | condition does not fit beside the select.    |          | AO21 and a NOR2 otherwise.                   |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| S6      | OpenSTA reports each spare register's clock  | low      | The flat timing check accepts exactly the    | ``make check-flat-timing`` on the release    |
|         | pin as unclocked, so the project's flat      |          | ``spare_*`` pins as unclocked or             | 1.2 build of both revisions.                 |
|         | timing check would fail on 214 pins of the   |          | unconstrained (specification, 14.3).         |                                              |
|         | top with its partitions.                     |          |                                              |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+

Run 308 answered two of the findings. The frozen check of partition A's
release 1.2 passed, fill included, with the spares as its only exceptions
(S3). The spare check on top A's spare stage failed on reach, at 38.8 um
(S2). The plan then took covering groups for the cells beyond reach and a
top group of nine cells (specification, 14.1 and 14.2), and on run 309's
spare stage of top A the check passed at 21.6 um with 360 spares, 1.9% of
the top's cells. The top group's smaller mix changes S5's case at the top:
an AND or OR there is an AO21 or OA21 with a tied input.

The review also found sound, among others: the counts and the share of
cells, the tie loads (34 and 19 inputs in the first plan, 15 at the top
now, about 21 fF and 11 fF at SS, with no fanout or capacitance limit on
the tie cells), the active-low set and reset of DFFASRHQNx1, the names, the
metal layers of a later change, and that the tie nets stay well inside the
partition, so its abstract can stay release 1.0's.

5 Release 1.3 faults
====================

Release 1.3 mends four faults of the top, each with its failing case. Three of
them are further cases of findings C2, C5 and R9, whose rows in section 1 give
the case, the fix and the covering tests. The fourth is listed below, in the
form of the tables above.

+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
| Finding | Failing case                                 | Severity | Fix                                          | Covering test or run                         |
+=========+==============================================+==========+==============================================+==============================================+
| T1      | rst_n falls alone while a TABLE write waits  | high     | The flag passes a 2-flop lib_sync on pclk    | top_tb +test=reset_edges, which checks the   |
|         | in its access phase. The core-ready flag,    |          | (u_ready_flag_sync), named in the sign-off   | pclk edge at which a cut transfer ends with  |
|         | which rst_n clears asynchronously, feeds the |          | crossing entry, so every flop of the bridge  | pslverr and the first edge at which a setup  |
|         | bridge's state, pready, pslverr and prdata   |          | sees both of its edges at one pclk edge. The | phase is served. Zero-delay simulation       |
|         | flops as data, and they can take different   |          | bridge sees the core reset at the second or  | cannot show the fault itself.                |
|         | values at one pclk edge. The master can see  |          | third pclk edge after rst_n falls and its    |                                              |
|         | an OKAY response for a write that may never  |          | end at the fourth or fifth after it rises,   |                                              |
|         | have reached the core, stale read data, or   |          | and rst_n is held for at least 5 pclk and 16 |                                              |
|         | read data mixed bitwise with 0. No timing or |          | clk periods (specification, 3.4 and 6.2,     |                                              |
|         | crossing check covers the path.              |          | interface specification, section 9).         |                                              |
+---------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------+
