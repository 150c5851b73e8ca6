.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan review and their fixes
.. ----------------------------------------------------------------------------

=============
Design review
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
