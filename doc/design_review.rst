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
| R9      | After one cycle of back-pressure a push and  | low      | The push wins the bank and the pop       | top_tb +test=fifo              |
|         | a pop meet on the same report bank in every  |          | retries in the next cycle, behind a      |                                |
|         | cycle, and a word is lost or misread.        |          | 2-entry prefetch.                        |                                |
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
| C2      | An occasion of 64 profiles is aborted in     | high     | Every occasion starts with repetition 0  | top_tb +test=abort             |
|         | profile 20. The discard ends with that       |          | and antenna 0. A port without a grant    |                                |
|         | profile, and profiles 21 to 63 stall the     |          | discards profiles with any other tag as  |                                |
|         | port until the next arm and are then added   |          | stray profiles, and the partition's      |                                |
|         | into the new occasion without an error.      |          | input slice is emptied at the abort.     |                                |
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
|         | tlast on beat 513. The extra beat counts as  |          | ended profile's tag are discarded up to  | +test=framing                  |
|         | a profile, the occasion ends one profile     |          | their tlast and never counted, in the    |                                |
|         | early, and every later occasion is shifted   |          | partition and in each port's framer.     |                                |
|         | by one profile without an error.             |          | Profiles left over from a shortened      |                                |
|         |                                              |          | occasion reach a port without a grant    |                                |
|         |                                              |          | and are discarded as stray profiles.     |                                |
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
