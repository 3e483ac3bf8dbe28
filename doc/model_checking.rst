====================================
Ipiales-RMC scheduler model checking
====================================

1 Design
========

The ordering, hold and bank-state rules of ``dram_sched`` are checked with
two small Murphi models before the RTL is written. The message model follows
block writes, host reads and refresh through the command queue, the staging
FIFOs and the DRAM, and treats every message that its receiver does not expect
as an error. The cycle model follows the pick and bank-state pipeline clock by
clock, with the registered per-entry flags, the row-command mask and the
column-command PRE block. Both are run by rumur at the smallest size at which
requests collide.

The two models are listed below.

=================== ========================== ===============================
File                Model                      Checks
=================== ========================== ===============================
sched_messages.m    messages, no timing        data, order, ownership, deadlock
sched_pipeline.m    clk_core cycles            DDR3 command legality, order,
                                               back-to-back blocks, deadlock,
                                               blocks with the host stopped
=================== ========================== ===============================

Each model holds its rules behind boolean constants. A run with one of them
cleared must report a counterexample, and that run is part of the model
target. The rules that the models needed are collected in section 5 and are
binding on the RTL. Every counterexample is described in section 6 at the
level of DFI commands, banks, rows and cycles, as the directed testbench test
that it becomes.

2 Message model
===============

2.1 Contents
------------

The agents of the model and their state are listed below. A block write is
a block command in the queue plus one staged beat per WRITE. A host read is
one beat.

============== ================================================= ==================================
Agent          State                                             Sends
============== ================================================= ==================================
drain          next block, beats left, WRITE_ADDR, leftover      block command (length 1 or 2
                                                                 beats), staged beats
write staging  FIFO of beats with address, version, last flag    head beat to the DRAM at a WRITE
readback       host beats in order, hold at queue entry          read entry
scheduler      queue of block and read entries (oldest first),   WRITE, READ, REF
               COMMITTED, refresh state
DRAM           version per beat, block in progress               read data without a tag
read staging   reserved entries with returned data               beats to the host in order
host           outstanding beats with the oldest version each    beat requests
               may return
============== ================================================= ==================================

Every beat of the stream is written once, so a beat holds version 0 (old
contents) or 1 (data of the drain). A length of one beat is a short block
closed by a flush, after which WRITE_ADDR and COMMITTED move to the next block
boundary. The drain may stage the beats of a block before the scheduler has
accepted its block command, as the staging credit loop allows.

Between blocks the drain may keep a leftover, the bytes of a row that
straddles the end of its last block command. WRITE_ADDR then lies inside the
first beat of the next block, which no block command covers yet, and that
beat counts as taken. The next block's first staged beat carries the
leftover. Every hold range ends at WRITE_ADDR rounded up to a beat.

2.2 Size
--------

The model has 2 blocks of 2 beats, a queue of 3 entries, write staging of 2
beats, read staging of 2 entries, 3 host beats at any of the 4 addresses and
one refresh at any time. A state is 147 bits. Idle fields (empty queue and
FIFO slots, finished host beats, an accepted block command) are undefined, so
they never tell states apart.

2.3 Checks
----------

The checks are made where the message arrives. Each one is listed below with
the text that rumur reports.

================================================== ===================================================
Check                                              Error text
================================================== ===================================================
A WRITE pops the staged beat of its own address    WRITE data out of order
A WRITE ends the block that its staged beat ends   WRITE block length differs from the staged beats
No WRITE of another block, READ or REF lands       WRITE inside another block, READ inside a block,
inside a block                                     REF inside a block
READs are issued in the host's beat order          READ out of host order
A READ never addresses [COMMITTED, WRITE_ADDR)     READ of uncommitted bytes
Each host beat gets the data of its own address    read beat returned out of order
A beat is never older than what the drain had      read returned data older than its request
taken when the host asked for it
Read data never arrive for no outstanding beat     read beat with no request outstanding
COMMITTED never passes WRITE_ADDR                  invariant
From every state every request can complete        liveness "every request completes"
================================================== ===================================================

The liveness property stands for deadlock freedom. Rumur's own deadlock
detection is off, because the finished state has no successor.

2.4 Left out
------------

DRAM timing and cycle counts, multi-beat host requests (a request of n beats
behaves as n requests of one beat), address wrap, byte masks, the flush
handshake with the register file and the core reset sequence are not modelled.
A WRITE_ADDR inside a beat is modelled only for the leftover. Inside a block
whose command has been issued, such a beat is held by that block's terms of
5.10 in the same way as a whole beat. The hold at the pick is evaluated in
the same step as the READ, so the registration of the read's beat one cycle
before its pick is not covered. Liveness is shown as reachability of
completion from every state, so starvation under one fixed pick priority is
not covered.

3 Cycle model
=============

3.1 Pipeline
------------

One rule firing is one clk_core cycle. The bank table and all DDR3 timers
are registers. The per-entry flags used in cycle *t* are computed in cycle
*t* - 1 from that cycle's bank table, before the commands of cycle *t* - 1
take effect, and say whether the entry is a row hit, needs ACT or needs PRE,
and whether that command is allowed one cycle later. An entry written into the
queue has no valid flags in its first cycle and cannot be picked.

In each cycle the pick issues at most one row command (ACT, PRE, PREA or REF,
phase 0) and one column command (READ or WRITE, phase 2). A command is
eligible under these rules:

* The row-command mask blocks every command for an entry whose bank took
  ACT, PRE, PREA or REF in the previous cycle. After PREA or REF it blocks
  every entry, PREA and REF.
* The PRE block stops a PRE to a bank that took a READ or WRITE in the
  previous cycle. After any column command it stops PREA.
* tRRD, tWTR, tRTW and tRFC are checked against live counters, which already
  hold the previous cycle's command.
* ACT and PRE are issued only for the owner of their bank under 5.6. The
  owner is registered with the flags, from the queue of the previous cycle.
* A PRE waits while another entry of its bank, the oldest of its kind, hits
  the open row. While the oldest read waits for the host, it holds the PRE
  only in a cycle with a free read staging entry (5.3).
* WRITE goes to the oldest block and READ to the oldest read. Either may pass
  the other kind.
* A READ takes a free read staging entry. Its data return at any later
  time, and the host frees the entry by taking the beat at any time after
  that.
* The host-wait flag is cleared at a clock edge at which every read staging
  entry is free. Otherwise it is set at an edge at which no entry is free and
  a returned beat is on offer, which the host has then not taken in that
  cycle.
* Once a block's first WRITE is issued, the column slot belongs to that block
  until its last WRITE.
* A READ of a block's last burst is not eligible from the time the block
  is queued or taken by the drain until the block's last WRITE.
* While refresh is due, no ACT, no READ and no first WRITE of a block are
  issued. PREA follows once no block is in progress, and REF follows once the
  flags show every bank closed and tRP met.
* The row and column command of one cycle never address the same bank, and
  no column command goes with PREA or REF.

The pick never leaves a slot empty when a command is eligible for it, and the
choice among eligible commands is free, so every such priority is covered. The
PREA and REF decisions use the same registered bank view as the entries.

3.2 Size
--------

The model has 2 banks, 2 rows, a queue of 3 entries of which reads may take
2, 2 block writes of 2 WRITE bursts each and 3 host reads. The first block is
placed at bank 0, row 0, and the second either in that row or at row 0 of
bank 1. Consecutive 2 KB blocks never lie in two rows of one bank, because
the bank is taken from address bits 14:12, and the rows of bank 1 are
symmetric. Bank and row of every read are chosen freely on arrival. A read
may be a read of either block's last burst, the read that collides with a
write. The drain stages a whole block at once, at any time before or after
its block command. One refresh falls due at any time. The read staging has
one entry. A state is 165 bits, with undefined row and timer fields in closed
banks and empty queue slots. The host-wait flag is undefined once every read
has taken its READ, and a queued read of a block that has been written drops
the block's number, because neither can change a later command.

The runs with the host stopped let the host stop taking beats for good once
the read staging is full. This covers a stop at any time, because until the
staging is full such a host cannot be told from one that has not yet taken a
beat. In these runs the reads may wait for good, and the liveness check asks
only that the blocks and the refresh complete.

The timing values of the model are given below in clk_core cycles.

========= ============= ======= ===============================================
Parameter Reset value   Model   Note
========= ============= ======= ===============================================
tRCD      2             2
tRP       2             2
tRAS      5             5
tRC       7             none    equals tRAS + tRP at the reset values
tRRD      2             2       1 in one expected-fail run
tFAW      6             none    see 3.4
tWR       5             5
tWTR      4             4
tRTP      2             2
tRTW      2             2
tRFC      20            3       cut, only its expiry matters to the pick
tREFI     936           none    one refresh falls due at an arbitrary cycle
========= ============= ======= ===============================================

A second passing run sets every parameter to 1.

3.3 Checks
----------

A DRAM checker compares each command with the live bank table and timers,
with the row command of a cycle applied before its column command. The checks
are listed below.

=============================================== ===============================================
Check                                           Error text
=============================================== ===============================================
ACT to a closed bank, outside tRP and tRRD      ACT to an open bank, ACT inside tRP,
                                                ACT inside tRRD
PRE and PREA to open banks, outside tRAS, tWR   PRE to a closed bank, PRE inside tRAS,
and tRTP                                        PRE inside write recovery, PRE inside tRTP
REF with every bank closed and tRP met          REF with a bank open, REF inside tRP
READ and WRITE to the open row, outside tRCD,   column command to a closed bank, column
tWTR and tRTW                                   command to another row, column command inside
                                                tRCD, READ inside tWTR, WRITE inside tRTW
No column command behind PREA, REF or a row     column command behind PREA or REF, column
command to its bank                             command behind PRE to its bank
No command inside tRFC                          command inside tRFC
Column commands of one kind in order            WRITE out of block order, READ out of host
                                                order
Block WRITEs back to back                       block WRITEs not back to back
No READ of the uncommitted first block          READ of uncommitted bytes
Every request and the refresh complete          liveness "every request completes"
Blocks and refresh complete with the host       liveness "every block completes"
stopped
=============================================== ===============================================

3.4 Left out
------------

Eight banks, 14-bit rows, 64-burst blocks, reads of up to 64 beats and the
six read staging entries are cut to the sizes above. tFAW cannot bind at the
reset values, because four tRRD gaps (8 cycles) exceed it, and tRC equals
tRAS plus tRP. Both are programmable, so the RTL must still keep them with
live counters. DFI data latencies are replaced by a return of the read data
at any time after the READ. The core reset sequence and repeated refresh are
not modelled. A pick that idles while a command is eligible is not covered.

The RTL registers a refused beat in readback and sets the host-wait flag from
that register one cycle later. The model sets the flag at the clock edge at
which a returned beat is on offer, one cycle earlier, which moves the
hand-over of a bank by a cycle but cannot stop it for good. The host output
register is not modelled either. The RTL frees an entry when its beat moves
into that register, and the model when the host takes the beat.

The one entry gives the four combinations of the READ credit and the
host-wait flag: a free entry with the flag clear, a free entry with the flag
still set up to the edge after the host took the beat, no free entry with the
flag clear while the data return, and no free entry with the flag set. With
one entry a free entry is also every entry free, so the flag never stays set
past that edge. The flag then differs from the full flag of the staging FIFO
only by its one-cycle delay. A read whose other entries wait for the PHY
while the host holds back a beat, the case that the flag is made for, needs
two or more entries, which only the runs with two entries in section 4 have.

Liveness is shown as reachability of completion from every state, so
starvation is not covered. A read that loses its row to blocks again and
again is no error of the model. The review run of the testbench checks one
such case: a 512-beat read during full-rate recording must complete within
6,000 cycles. Blocks that wait behind a read which the host paces slowly are
no error either, because completion stays reachable and every read of the
model is one beat. No property of the model can therefore tell the host-wait
flag from a rule that gives up the bank only with the staging FIFO full, and
no expected-fail run shows the difference. The drain rate behind such a read
is left to the directed test case_paced_host of the review run, in which the
host takes one beat in 16 or 12 cycles with a PHY read latency of 16 cycles.

The RTL registers which entry is the oldest of its kind one cycle early. The
model takes it from the current queue, for the column pick and for the PRE
wait alike. A new oldest entry can then take its column command, or hold a
PRE, one cycle earlier than in the RTL. This moves commands by a cycle but
cannot stop one for good. A third block, a leftover in the cycle model and
ownership in the message model are not modelled either.

pipeline_no_reserve runs without the read staging (READ_STAGING 0). With the
staging it took 412 s and 6,094,259 states in a run outside the target, over
the five-minute limit, and reported the same liveness violation. The reads
that fill its queue need no staging entry to do so.

4 Runs and results
==================

``make -C formal`` (called by ``make model``) builds every run with rumur,
compiles the verifier with ``-O2 -mcx16``, runs it with 2 threads under a
five-minute limit and writes build/formal/summary.txt. An expected-fail run
names its switches and the error text it must report. The target fails if a
passing run reports an error, if an expected-fail run passes or reports
another error, or if a run times out. Expected-fail runs continue past the
first error, and each log keeps the shortest trace of every distinct error.

The runs and their results are listed below, with the times of one complete
run of the target.

======================== =============================== ===================== ========= ======
Run                      Change                          Result                States    Time
======================== =============================== ===================== ========= ======
messages                 none                            no error              547,464   10 s
messages_no_pick_hold    no hold at the pick             READ of uncommitted   547,464   11 s
                                                         bytes
messages_full_blocks     same, no short blocks           READ of uncommitted   234,357   5 s
                                                         bytes
messages_no_range        no range term at the pick       READ of uncommitted   547,464   4 s
                                                         bytes
messages_no_leftover     same, no leftover               no error              381,132   6 s
messages_no_reserve      no entry kept for blocks        liveness violated     650,436   12 s
messages_read_order      READs in any order              READ out of host      547,464   7 s
                                                         order
messages_write_order     WRITEs in any order             WRITE data out of     547,464   7 s
                                                         order
pipeline                 none                            no error              3,127,515 211 s
pipeline_fast_timing     every timing parameter 1        no error              1,199,458 92 s
pipeline_no_mask         no row-command mask             four errors, MC-1 to  1,361,998 35 s
                                                         MC-4
pipeline_no_mask_rrd1    no mask, tRRD 1                 ACT to an open bank   23,595    2 s
pipeline_no_pre_block    no PRE block                    PRE inside tRTP       3,127,515 52 s
pipeline_rank_flags      rank limits from registered     ACT inside tRRD,      2,999,911 58 s
                         flags                           WRITE inside tRTW
pipeline_no_reserve      no entry kept for blocks, no    liveness violated     1,539,491 131 s
                         read staging
pipeline_read_owners     oldest entry of a bank owns it  liveness violated     2,893,052 190 s
pipeline_host_stop       host stops                      no error              4,291,094 244 s
pipeline_rule_1_4        host stops, bank rule of        every block completes 4,014,844 257 s
                         release 1.4                     violated
pipeline_read_claims     host stops, oldest read claims  every block completes 4,015,054 255 s
                         while it waits for the host     violated
pipeline_pre_wait_hit    host stops, oldest read holds   every block completes 4,285,784 269 s
                         a PRE while it waits for the    violated
                         host
======================== =============================== ===================== ========= ======

The longest run, pipeline_pre_wait_hit, takes 269 s of its 300 s limit. The
target took 32 min 22 s in all, with rumur 2025.02.02, on a machine that other
jobs kept fully loaded (load average about 15 on 15 cores). Most of each
cycle-model run is the final liveness pass of the verifier, which runs on one
thread. The state counts of expected-fail runs can differ from one run
of the target to the next, because the two threads meet the errors in another
order.

messages_no_leftover shows that the block terms of 5.10 alone cover every
uncommitted beat when the drain keeps no leftover.

With rank limits taken from registered flags, no tWTR error was found,
because a block is at least two back-to-back WRITEs and the first one already
clears the registered tWTR flag. The rule in 5.4 applies to tWTR all the
same. Without the mask, a second ACT to the bank just opened is found only
when tRRD is 1, because the live tRRD counter stops it at the reset value.

Without the PRE block only the PREA inside tRTP of MC-7 is found. MC-6 needs
a PRE from another entry between the two WRITEs of a block, which the PRE
wait of 5.3 now excludes, because the block's row hit holds that PRE. A PREA
after a block's last WRITE is already stopped by the tWR flag registered
after its first WRITE.

The runs with the host stopped report MC-17 when the oldest read keeps either
its claim or its PRE wait while it waits for the host. Each of the two alone
keeps a block from its bank, because under the ownership of release 1.4 the
waiting read owns the bank, and under its PRE wait the read's row hit holds
the block's PRE. With the rules of 5.3 and 5.6, pipeline_host_stop reports no
error. The three expected-fail runs report the same trace.

Three more runs were made once outside the target, alongside it, with the
switches listed below. None reported an error.

============================ ====================================== ========= ======
Run                          Change                                 States    Time
============================ ====================================== ========= ======
host_stop_fast_timing        host stops, every timing parameter 1   1,642,225 119 s
host_stop_staging2           host stops, two read staging entries   3,329,540 191 s
pipeline_staging2            two read staging entries               3,003,243 201 s
============================ ====================================== ========= ======

With two entries the host-wait flag can be set while one entry waits for the
PHY, and it stays set after the host has freed one entry. The runs show that
every request can still complete with a running host, and every block with a
stopped one. They do not show the drain rate (3.4).

5 Rules for the specification
=============================

The rules below were needed to make the models pass or had to be decided to
write them. They are binding on ``dram_sched``.

5.1 Flags. Bank-ready and row-hit flags are registered per entry from the
previous cycle's bank table. An entry is not picked in the cycle in which it
is written into the queue.

5.2 Row-command mask. An entry whose bank took ACT, PRE, PREA or REF in the
previous cycle is not picked for any command. PREA and REF are not issued in
the cycle after any row command, and every entry is masked in the cycle after
PREA or REF.

5.3 PRE block. PRE is not issued to a bank that took READ or WRITE in the
previous cycle, and PREA is not issued in the cycle after any column command.
A PRE also waits while another entry of its bank is the oldest of its kind
and hits the open row, because that entry may take its column command in the
same cycle and the row and column command of one cycle never address the same
bank (5.5). Holding the column command instead could deadlock when a held
oldest read waits for the WRITEs of a younger block in the same row. While
the oldest read waits for the host, it holds the PRE only in a cycle in which
a read staging entry is free, because only then can it take a READ. Otherwise
a read that waits for the host keeps a block from its row for as long as the
host takes no beats (MC-17). A read held under 5.10 still holds the PRE, and
so does a read that waits only for its data from the PHY.

Reads wait for the host while a host-wait flag is set. The readback block
registers a refused beat, a cycle with ``host_rd_valid`` 1 and
``host_rd_ready`` 0. The flag is set at a clock edge at which no read staging
entry is free and a refused beat is registered, and cleared at an edge at
which every entry is free. Clearing takes priority. An entry is freed when its beat leaves the
staging FIFO for the host output register. The flag is not cleared by the
first free entry, because a host that takes a beat now and then would
otherwise hand the bank back to the read between a block's PRE and its ACT.

5.4 Rank limits. tRRD, tFAW, tWTR, tRTW and tRFC are checked against live
counters that include the previous cycle's command, never against registered
flags.

5.5 Slots. At most one row command (phase 0) and one column command
(phase 2) are issued per cycle, never to the same bank, and no column command
is issued with PREA or REF. PRE is never issued to a closed bank.

5.6 Bank ownership. ACT and PRE are issued only for the owner of their bank.
Block writes and the oldest read claim their banks, and the oldest claimant
of a bank owns it. The oldest read does not claim while it waits for the
host (5.3). A read held under 5.10, or one that waits only for the PHY, still
claims its bank. Another read owns its bank only while it is the oldest entry
of that bank and no claimant is queued for the bank. Ownership is registered
with the flags, so a new claimant takes over its bank one cycle late, and so
does a block when the host-wait flag is set. A younger entry may use an open
row with its column command. The rule keeps
one bank from being opened and closed in turn by two entries. A read that
owned a bank with a claimant queued for it could keep out a block's PRE while
a held oldest read waits for a later block (MC-16). An oldest read that
claimed its bank while it waits for the host would keep a younger block of
that bank from its row for as long as the host takes no beats (MC-17).

5.7 Order. WRITE is issued only for the oldest block and READ only for the
oldest read. Once a block's first WRITE is issued, only its WRITEs use the
column slot until its last WRITE, and its bank is not precharged.

5.8 Refresh. While refresh is due, no ACT, no READ and no first WRITE of a
block are issued. The block in progress completes, then PREA and REF follow
under 5.2 and 5.3.

5.9 Hold at entry. A host beat in [COMMITTED, WRITE_ADDR) waits outside the
queue and keeps every later beat waiting.

5.10 Hold at the pick. The oldest read is not issued while its beat lies in a
queued block at or after that block's next WRITE, in the block command on
offer, or in [COMMITTED, WRITE_ADDR rounded up to a beat). The compare uses
the COMMITTED and WRITE_ADDR of the same cycle. The RTL registers the check in
the cycle before the READ and adds the beats that WRITE_ADDR can reach in that
cycle (Ipiales-RMC specification, section 4.4). A beat can enter the range
after it was queued, when it was requested at or above WRITE_ADDR and the
drain then takes its block (MC-11) or keeps it as a leftover (MC-15). The
block terms also hold beats of a queued block that the drain has not reached
yet. A read held for a leftover waits for the short block or the next full
block that carries it, and 5.11 keeps an entry free for that block. Without
this rule a READ addresses bytes whose WRITE has not been issued, which the
ordering rules of the interface specification (section 3.2) exclude. With it,
a read of a beat at or above WRITE_ADDR returns the old contents if its READ
comes first, and the new data if the drain takes the block first.

5.11 Write reserve. A read enters the queue only while at least two entries
are free. Reads held under 5.10 otherwise fill the queue and keep out the
block command whose WRITEs they wait for (MC-10, MC-12).

5.12 Write data. A WRITE is issued only when its beat is in the write staging
FIFO, and the staging FIFO is popped in block order. The drain may stage beats
before its block command is accepted.

6 Counterexamples
=================

Each counterexample below is the shortest trace that rumur reported. With two
threads, another trace of the same length can be reported in another run.
Cycle 0 is the first cycle after the listed entries reach the queue. Block
writes are produced by recording rows with the DRAM address map of the
interface specification (bank in address bits 14:12, row in bits 28:15), reads
by host requests to the same addresses. Because the testbench cannot place a
queue entry in an exact cycle, each directed test sweeps the arrival of the
last request over several cycles. The DDR3 timing checker and the order checks
of the testbench catch the failure.

6.1 MC-1, column command after PRE (no mask)
--------------------------------------------

Read R0 to bank 0 row 0 and read R1 to bank 0 row 1 are queued. Block write
W0 to bank 0 row 0, with its data staged, enters after cycle 5. The commands
are listed below.

===== ============================ ==================================
Cycle Phase 0                      Phase 2
===== ============================ ==================================
1     ACT bank 0, row 0 (R0)
3                                  READ bank 0, row 0 (R0)
6     PRE bank 0 (R1)
7                                  WRITE bank 0, row 0 (W0), bank closed
===== ============================ ==================================

R1, the oldest read, is the oldest claimant of bank 0 and owns it. W0 has
no valid flags in cycle 6, its first cycle in the queue, so its row hit does
not yet hold R1's PRE. W0's flags from cycle 6 still show row 0 open. The mask
holds W0 in cycle 7. This is design review case DR-3 with PRE in place of PREA. The PREA
form cannot arise under 5.8, because no READ or first WRITE is issued while
refresh is due and PREA waits for the block in progress.

6.2 MC-2, REF after ACT (no mask)
---------------------------------

W0 to bank 0 row 0 is queued. ACT bank 0 row 0 is issued in cycle 1, refresh
falls due, and REF is issued in cycle 2 while bank 0 is open, because the
flags of cycle 1 show every bank closed.

6.3 MC-3, PREA after ACT (no mask)
----------------------------------

W0 to bank 0 row 0 is queued without data, and R0 to bank 1 row 0 enters
before cycle 4. ACT bank 0 row 0 is issued in cycle 1 and ACT bank 1 row 0 for
R0 in cycle 5. Refresh falls due, and PREA in cycle 6 closes bank 1 one cycle
after its ACT (tRAS is 5).

6.4 MC-4, PRE twice (no mask)
-----------------------------

R0 to bank 0 row 0 and R1 to bank 0 row 1 are queued. ACT bank 0 row 0 in
cycle 1 and READ in cycle 3 serve R0. PRE bank 0 is issued for R1 in cycle 6
and again in cycle 7, to a closed bank.

6.5 MC-5, ACT twice (no mask, tRRD 1)
-------------------------------------

W0 to bank 0 row 0 is queued. ACT bank 0 row 0 is issued in cycle 1 and again
in cycle 2, because W0's own flags still show the bank closed. This is the
second case of DR-3. At the reset value of tRRD the live tRRD counter stops
it, so the directed test programs tRRD to 1.

6.6 MC-6, PRE inside write recovery (no PRE block)
--------------------------------------------------

R0 to bank 0 row 0, R1 to bank 0 row 1 and block write W0 to bank 0 row 0
(data staged) are queued. The commands are listed below.

===== ============================ ==================================
Cycle Phase 0                      Phase 2
===== ============================ ==================================
1     ACT bank 0, row 0 (R0)
3                                  READ bank 0, row 0 (R0)
5                                  WRITE bank 0, row 0 (W0, burst 0)
6     PRE bank 0 (R1), tWR not met
===== ============================ ==================================

R1's flags come from cycle 5, before the WRITE. The PRE also cuts W0 between
its two WRITEs. Under 5.3, W0's hit on the open row holds R1's PRE, so
pipeline_no_pre_block no longer reports this trace. It stays as a directed
test of the PRE block.

6.7 MC-7, PREA inside tRTP (no PRE block)
-----------------------------------------

W0 to bank 0 row 0 is queued without data, and R0 to bank 0 row 0 enters
before cycle 4. ACT bank 0 row 0 is issued in cycle 1 and READ in cycle 5.
Refresh falls due, and PREA is issued in cycle 6, one cycle after the READ
(tRTP is 2).

6.8 MC-8 and MC-9, rank limits from registered flags
----------------------------------------------------

In MC-8, W0 to bank 0 row 0 and W1 to bank 1 row 0 are queued. ACT bank 0 in
cycle 1 and ACT bank 1 in cycle 2 break tRRD.

In MC-9, W0 to bank 0 row 0 (data staged) and R0 to bank 0 row 0 are queued.
ACT bank 0 row 0 in cycle 1, READ for R0 in cycle 3 (passing the older
write) and WRITE for W0 in cycle 4 break tRTW.

6.9 MC-10, reads fill the queue (cycle model, no reserve)
---------------------------------------------------------

R0 reads the last burst of the first block (bank 0 row 0) and enters before
the drain has taken the block, so it is not held on entry. The drain then
takes the block, and R0 is held at the pick. Refresh falls due and REF is
issued in cycle 0. R1 to bank 1 row 0 and R2 to bank 0 row 1 enter, and the
queue holds three reads. R1 and R2 wait behind R0, and the first block's
command finds no free entry. No READ or WRITE can follow, and
``host_rd_valid`` never rises.

6.10 MC-11, READ of uncommitted bytes (no hold at the pick)
-----------------------------------------------------------

The drain commits block B, which starts at WRITE_ADDR. The host requests the
first beat of B, which lies at WRITE_ADDR and is not held, and the read enters
the queue. The drain takes that beat, so WRITE_ADDR moves past it. The READ is
then issued before the beat's WRITE and returns the old contents although the
drain holds the new data. The run with short blocks gives the same trace with
a one-beat block closed by a flush.

6.11 MC-12, reads fill the queue (message model, no reserve)
------------------------------------------------------------

The drain commits short block B0 and stages its beat. B0's block command
enters the queue, and the drain commits B1, whose block command is offered. The host requests
the first beat of B1 and then the beat of B0 twice. The read of B1 enters,
not held, because WRITE_ADDR is still at B1's start. The drain stages B1's
first beat and B0's WRITE is issued, so COMMITTED reaches B1. The two reads of
B0 enter and fill the queue. The read of B1 is now held at the pick, the reads
of B0 wait behind it in host order, and B1's block command never enters.

6.12 MC-13, READs out of host order
-----------------------------------

The host requests the same beat twice and both reads enter the queue. The
second READ is issued first. With no tag on the read data, the first request
receives the second request's beat. This is design review case DR-11.

6.13 MC-14, WRITEs out of block order
-------------------------------------

The drain commits two short blocks B0 and B1, stages B0's beat, and both block
commands enter the queue. The WRITE for B1 is issued first and takes B0's beat
from the staging FIFO, so B0's data are written at B1's address.

6.14 MC-15, READ of a leftover (no range term at the pick)
----------------------------------------------------------

With COMMITTED and WRITE_ADDR at the start of a block, the host requests the
block's first beat, which is not held, and the read enters the queue. The
drain then keeps a leftover, so WRITE_ADDR moves inside that beat while no
block command covers it. Neither block term holds the read, and its READ
returns the old contents of bytes that the drain has taken. In a directed
test, the read is queued behind a long read that fills the read staging while
``host_rd_ready`` is 0, and the drain then writes a full block and keeps the
32 bytes of the next row that lie beyond it.

6.15 MC-16, a read keeps a block from its bank (cycle model, read owners)
-------------------------------------------------------------------------

The first block A lies at bank 0 row 0 and the second block B at bank 1 row 0.
R0 to bank 1 row 1 and R1, which reads B's last burst, enter before the drain
takes both blocks, so R1 is held at the pick. ACT bank 1 row 1 in cycle 1 and
READ in cycle 3 serve R0. R2 to bank 0 row 1 enters after cycle 4. PRE bank 1
is issued for R1 in cycle 6 and ACT bank 0 row 1 for R2 in cycle 7, and A's
block command then takes the last entry. R2, the oldest entry of bank 0, owns
the bank and keeps row 1 for itself, so A cannot precharge bank 0. B's block
command finds no free entry, R1 waits for B, and R2 waits behind R1. A
refresh, with its PREA and REF, does not change the owner, so no WRITE or READ
can follow. In a directed test, R1 is a 64-beat read that fills the read
staging while ``host_rd_ready`` is 0, R2 is a one-beat read to another row of
the next short block's bank, and that short block and a full block in R1's
bank follow.

6.16 MC-17, a read waiting for the host keeps a block from its bank (host stopped)
----------------------------------------------------------------------------------

The first block A lies at bank 0 row 0 and the second block B at bank 1 row
0. R0, which reads B's last burst, is queued before B's block command, the
drain takes A, and refresh falls due. The commands are listed below.

===== ============================ ==================================
Cycle Phase 0                      Phase 2
===== ============================ ==================================
1     REF
4     ACT bank 1, row 0 (R0)
6                                  READ bank 1, row 0 (R0)
8     ACT bank 0, row 0 (R1)
9     PRE bank 1 (R2)
10                                 READ bank 0, row 0 (R1)
===== ============================ ==================================

R1 to bank 0 row 0, R2 to bank 1 row 1 and A's block command enter after
cycle 6, and the host takes R0's beat. R1, the oldest read, owns bank 0 ahead
of A, and R2 owns bank 1 while no claimant is queued for it. B's block
command enters after cycle 10. R1's data return and fill the read staging,
the host leaves the beat untaken and stops taking beats. R2 is now the
oldest read. Its ownership of bank 1 is registered from the cycle before the
host-wait flag is set, so R2 can open row 1, although it cannot take a READ.
Under the rule of release 1.4 and in pipeline_read_claims, R2 keeps claiming
bank 1 ahead of B. In pipeline_pre_wait_hit, R2 gives bank 1 to B, but its
hit on row 1 still holds the PRE that B needs for row 0. B is never written.
The three runs report this trace. Under 5.3 and 5.6, R2 neither claims its
bank nor holds a PRE while it waits for the host with no free entry, and B
is written while the host still takes no beats.

The directed test is case_stalled_host of the testbench's review run. Recording
is enabled with ``host_rd_ready`` held at 0, and the host requests 64 beats of
old contents at bank 5 row 168 (DRAM address 168 x 2^15 + 5 x 2^12, which is
0x545000). The read's first READs fill the read staging, and its entry stays
the oldest read with row 168 of bank 5 open. Recording then runs at full rate.
Block 10, at 0x5000, is the first block in bank 5 and lies at row 0. Under the
rule of release 1.4, no PRE reaches bank 5 and the drain stops with COMMITTED
at 0x5000 until ``host_rd_ready`` rises (design review case RF-6). Under 5.3
and 5.6, block 10 takes bank 5 and is written. The test fails if COMMITTED has
not passed blocks 10 and 11 (0x6000) 2,000 cycles after recording reaches
DRAM, or if fewer than 0.567 rows per cycle, the write efficiency of 85% that
the requirements set, are written in those cycles. Once ``host_rd_ready``
rises, the 64 beats must return in order within 2,000 cycles. The read fills
the staging before recording starts, so no sweep of its arrival is needed.

7 Running the models
====================

The models, their runner and the trace filter are listed below.

========================== ===================================================
File                       Function
========================== ===================================================
formal/Makefile            ``make -C formal`` runs every model
formal/run.sh              builds and runs each model with its switches
formal/shortest_traces.py  keeps the shortest trace of each error in a log
formal/sched_messages.m    message model
formal/sched_pipeline.m    cycle model
========================== ===================================================

Build products and logs are written to build/formal, one ``NAME.log`` per run
and ``summary.txt`` for all runs. A run takes one line in run.sh with its
name, model, expected result and constant settings.
