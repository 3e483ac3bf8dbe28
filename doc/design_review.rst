==========================
Ipiales-RMC design review
==========================

The architecture of Ipiales-RMC was reviewed against the requirements before
design work began, and only faults that could be shown with a failing case
were kept (DR-1 to DR-13). A second reading of the architecture added the
cases R2-1 to R2-6. Two later changes of the architecture, the rule of which
registers have a reset (specification 2.2) and the structure of the clock and
reset trees (2.1 and the placement and clock-tree scripts), were reviewed the
same way against the requirements and the change alone, and added R3-1 to
R3-5. The clock distribution of release 1.1 (2.1 and 5.8) was reviewed in the
same way before its first build, and added R4-1 to R4-9. Its matching on the
extracted design in the repair stage (2.1) was reviewed in the same way
against the requirements and the change, and added R5-1 to R5-5. The plan of
the 133 MHz grade (section 8) was reviewed in the same way before its routed
build, by one reviewer with the requirements and the plan alone, and added
R6-1 to R6-6, while SG-1 to SG-5 are the review of its requirements. SG-6
is a fault of the testbench at the grade's DRAM rate, found after release
1.2 from the grade's failing gate-level review run and the checker's
source. RF-1 to RF-4 are faults of the RTL found after release 1.3 from the
ports, each with its failing case, and their mends changed the hold rule, the
bank ownership of the scheduler (model-checking appendix, 5.6 and 5.10), the
stop threshold and the flush target. RF-5 and RF-6 were found after release
1.4 in the same way, and their mends changed the drain's segment take and the
scheduler's bank ownership and PRE block. RF-7 was found after release 1.6 in
the same way, and its mend changed when the oldest read gives up its bank.
The table below gives each failing case, its severity, the fix now in the design or the reason for
none, and the test or run that covers it. Section numbers refer to the
specification.

====== ========================================== ======== ============================================== ================================================
ID     Failing case                               Severity Fix or reason for none                         Covered by
====== ========================================== ======== ============================================== ================================================
DR-1   With a credit loop of about seven cycles,  high     The read decision commits room in the write    bench run workload (burst_beats_per_cycle 1.000,
       six staging entries give at most 0.86 beat          staging, and once a block's first beat is      dram_write_efficiency_pct 91.6 at STAGE_DEPTH 6,
       per cycle, and the even pauses of a                 popped the drain counts its remaining pops as  commit 4b92a1a), bench run burst (full-rate
       full-rate burst drop the drain to 0.75.             room (K = 4), so the loop of six edges needs   burst with the drain active), drain assertion on
                                                           STAGE_DEPTH 4. The drain parks 10 -            every bench run, block pauses at partial rates
                                                           STAGE_DEPTH beats for a block's first pop, and with correct data in bench runs readback,
                                                           each WRITE waits for its staged beat (5.4).    resets, registers and random
DR-2   The drain's read for macro edge E is       high     An extra stage on the write path lets          SRAM wrapper assertion (no macro written and
       registered at E-2 but learns of the write           acq_ingress announce each write to tier1_ctrl  read in one cycle) on every bench run, and the
       for E too late, so it reads a group that            at P + 1. The drain decides at P + 2, three    data compare against the reference model
       is being written.                                   edges before the macro edge at P + 4 (4.1,
                                                           4.2).
DR-3   After a PREA for refresh, a registered     high     An entry whose bank took ACT, PRE, PREA or REF model runs pipeline, pipeline_no_mask and
       flag still shows a queued write as a ready          in the previous cycle is masked for one cycle. pipeline_no_mask_rrd1 (the last two must fail),
       row hit, and a WRITE goes to a precharging                                                         MC-1 to MC-5 as directed cases in bench run
       bank.                                                                                              murphi, DDR3 checker on every bench run
DR-4   A core reset alone clears the bank table   high     DRAM commands stop two edges before the core   bench run resets (core reset alone mid-block and
       while a row is open, so the first ACT               resets, so every issued WRITE gets its data.   mid-readback at the minimum length, DDR3 checker
       after release goes to an open bank.                 After release every timing counter is held at  active through the reset), bench run review
                                                           its programmed value, PREA and eight REFs tRFC (long core reset), bench run registers (new DRAM
                                                           apart are issued, and read data are ignored    timing taken in a core reset)
                                                           until core_ready. The longest core reset is 60
                                                           us (2.2, 5.7).
DR-5   A register reset alone returns the flush   high     Every register on either side of a transfer    bench run reset_cycles (each reset alone in each
       request toggle to 0 while the core's                between the domains is reset by the AND of     cycle of a flush request, a descriptor read and
       acknowledge stays 1, so the core starts a           both resets.                                   a register write), bench run resets
       flush that was not requested.
DR-6   A scan shift passes a 0 through a scanned  high     reset_sync takes the pin directly in test      scripts/scan_shift.py (shifts a pattern through
       reset synchronizer and resets its domain            mode, the shift SDC holds the pin inactive,    all 16 chains of the final netlist with both
       in the middle of the shift.                         and no chain ends on a synchronizer's first    reset pins held inactive), signoff crossings in
                                                           stage.                                         the shift mode
DR-7   Words that arrive while acq_ingress is in  high     acq_stop is forced by the reset pin and falls  bench run resets (acq_stop through the reset, a
       reset are lost uncounted, and a word in             one cycle after acq_ingress leaves reset.      word in the first cycle after acq_stop falls
       the first cycle after release is                                                                   starts a segment at time 0)
       discarded.
DR-8   A 0.5 ns macro clock advance alone leaves  high     One sg13g2_dlygate4sd3_1 on each DIN and ADDR  signoff timing (hold at the slow and fast
       DIN hold about 0.2 ns short at the slow             net, and the advance kept as read-path margin  corners), scripts/clock_report.tcl (macro clock
       corner and about 0.08 ns at the fast                (5.1, 5.2).                                    advance and the hold slack at every macro DIN
       corner.                                                                                            and ADDR pin, slow and fast)
DR-9   With the descriptor macro under the array, medium   The west column starts at the core's south     scripts/check_floorplan.py (every channel opens
       the top west channel half faces the                 edge, and the descriptor macro sits in the     onto free core below the keep-out), congestion
       keep-out.                                           north strip above the east column.             map of the first placement
DR-10  If the chip's TopMetal2 drops 0.5% to the  medium   Not adopted. The block is one level and the 3% signoff ir with sources at the TopMetal2
       feed points and the block uses 2.8%, the            per rail is its own target from its TopMetal1  crossings, integration notes (section 7)
       cells see 3.3%.                                     pins. The TopMetal2 drop is the chip's budget,
                                                           and the integration notes state the split and
                                                           the rail pitch that the IR run assumes (201.6
                                                           um between rails of one net).
DR-11  A READ of an older block passes a queued   high     Column commands of one kind keep their order.  model runs messages, messages_read_order and
       READ of a newer block, so the host takes            A read may pass a write and a write may pass a messages_write_order (the last two must fail),
       the wrong beat as its data.                         read.                                          MC-13 and MC-14 in bench run murphi, bench run
                                                                                                          readback with two seeds (every beat against the
                                                                                                          reference model), bench run random with two
                                                                                                          seeds
DR-12  A host read of a segment tail still in     high     Reads of [COMMITTED, WRITE_ADDR) are held at   bench run readback with two seeds (segment tail
       tier one returns stale DRAM data.                   entry and again at the pick. COMMITTED and     read before and after a flush), bench run review
                                                           flush_done are readable, and the host flushes  (long read of an uncommitted range)
                                                           before it reads the newest segment (4.4).
DR-13  A block that starts at an unaligned        medium   A short block closes its 2 KB block, and the   bench run review (short block at a 2 KB offset
       address after a short block crosses a bank          next block starts at the next 2 KB boundary    of a 4 KB row, descriptor check), DDR3 checker
       boundary, and its last beats use the wrong          with the next row.                             flags a block that crosses a row
       bank's flags.
R2-1   A flush during recording leaves a hole     high     A flush ends at the final row of the newest    bench run review (flush while the next segment
       inside a segment that its descriptor                ended segment, and the next segment starts at  records, that segment read back contiguous from
       cannot describe.                                    a new 2 KB boundary (interface specification   its descriptor)
                                                           5.2).
R2-2   The mask ignores column commands, so a PRE high     PRE and PREA are blocked to a bank that took a model runs pipeline_no_pre_block and
       one cycle after a WRITE to the same bank            READ or WRITE in the previous cycle, and the   pipeline_rank_flags (must fail), MC-6 to MC-9 in
       violates write recovery.                            rank-wide limits are checked against a state   bench run murphi, bench run review (write
                                                           that includes the previous cycle's command     recovery), DDR3 checker (tWR from the end of the
                                                           (4.3).                                         write data)
R2-3   After a core reset or an address wrap, a   high     Only beats in [COMMITTED, WRITE_ADDR) modulo   bench run review (old data read after a long
       read of valid old data hangs or returns             2^24 are held, and the range is empty after a  core reset, across the wrap), bench run resets
       new data.                                           core reset (4.4).                              (reads at once after a core reset, acquisition
                                                                                                          running)
R2-4   An asynchronous reset assertion changes    high     Reset assertion and release are both           bench run review (each reset just before a
       flops that running logic samples on paths           synchronized, so cross-domain receivers and    clk_core edge during DRAM writes), signoff
       timed as synchronous.                               DFI outputs see a reset that changes only      crossings, signoff timing (recovery and removal)
                                                           after a clock edge.
R2-5   Held reads fill the shared queue and block high     The hold is checked in readback before the     model runs messages_no_reserve and
       the block writes that they wait for.                queue and again at the pick, and a read enters pipeline_no_reserve (must fail), MC-10 to MC-12
                                                           the queue only while two entries are free, so  in bench run murphi, bench run review (long read
                                                           one is always kept for block writes (4.3,      of an uncommitted range during acquisition, no
                                                           4.4).                                          deadlock)
R2-6   The reset rule omits the sending toggles,  high     Sending toggles are cleared by either reset,   bench run review (flush then core reset, no
       so a core reset alone can leave a request           and a descriptor read cancelled by a core      flush after release, pending descriptor read
       toggle that the core takes as a new                 reset completes with SLVERR.                   answered with SLVERR), bench run registers
       command after release.                                                                             (descriptor read in a core reset gives SLVERR,
                                                                                                          flush dropped), bench run reset_cycles
R3-1   The band that was to hold the host         medium   The 147 cells that host inputs reach through   placement log (147 cells held under the north
       input registers under the north pins is             three gates are set under their pins and held  pins), signoff timing (setup at host_req_*
       a placement region that the global                  while the rest is placed. check_place.tcl      inputs), flow/check_place.tcl (cells of every
       placer ignores, so 140 of 147 cells end             fails a cell outside its region.               region inside it)
       up to 400 um away.
R3-2   The tree builder estimates clock wires on  medium   The builder estimates clock wires on Metal3 to scripts/clock_report.tcl on the extracted
       Metal4 and Metal5 while the router may use          Metal5, the layers the router is given for     design (macro clock advance at the slow and fast
       Metal3, whose resistance is 2.35 times              clocks. The macro clock feeds are chosen on    corners)
       higher, so the 0.5 ns macro advance is              global-route parasitics (2.1), and the
       picked on optimistic delays.                        advance is measured again on the extracted
                                                           design.
R3-3   Eight of the 16 chains end on a data       low      interface specification 3.5: scan_out is       scripts/four_state.py (reports scan_out bits
       register without reset, so those                    undefined in functional operation.             apart from the control outputs)
       scan_out bits are unknown after reset.
R3-4   Tie cells shared by 30 um squares average  low      Tied pins are split by location into groups of placement log (1,801 tie cells for 10,590
       4.1 pins a cell, about twice the cells              at most 8, as the reset trees are.             pins), scripts/target_report.tcl (cells by kind)
       that the fanout limit allows.
R3-5   The flow's setup exception on scan_en      low      specification 2.3 states that capture uses the signoff timing in both modes (scan_en held
       rests on capture not being at speed,                tester clock, so no mode times a change of     constant by case analysis), flow hold repair on
       which neither the requirements nor the              scan_en at the core period.                    the SE pins
       specification state.
R4-1   A west band corner 534 um from its tap, a  high     The tree builder no longer places buffers by   scripts/clock_report.tcl on the final database
       gap register 678 um from a channel tap and          distance, and the depth is measured: 1 to 3    (clk_core mean insertion delay, target 2.5 ns),
       100 um buffer spacing need up to 15                 levels below a driver or gate, and a mean      tree stage matching report
       stages, over 2.5 ns of insertion.                   insertion of about 2.2 ns on global routes
                                                           before routing (5.8).
R4-2   The matching stops up to 0.09 ns short and high     The tree stage leaves clk_reg 0.1 ns ahead,    scripts/clock_report.tcl on the final database
       its smallest step is 0.12 ns, so clk_reg            and both repair rounds size the single-load    (clk_reg mean from clk_core's, target 0.03 ns),
       can miss the 0.03 ns target, and routing            cells of its root chain on the extracted       repair stage reports
       moves it afterwards.                                design, each size timed, with an
                                                           sg13g2_buf_1 at its head in the first round
                                                           where it is still 0.04 ns early (2.1).
R4-3   An SRAM 0.31 ns ahead after routing, with  medium   None in the flow beyond the repair round of    scripts/clock_report.tcl on the final database
       sd2_1 in front, reaches only 0.42 ns with           2.1. The clock report gives every SRAM's       (macro clock advance, least and most)
       sd1_1, outside the 0.44 to 0.58 ns window,          advance beside its limit, so such a miss is
       and stays below 0.4 ns.                             listed.
R4-4   Leaves hold up to 8 sinks, so the ECO's    high     The builder's clusters come in powers of two,  ECO stage, signoff electrical on the ECO
       flops find no leaf with room under the              so most leaves hold 4 to 6 registers. The ECO  revision
       fanout limit.                                       takes the nearest leaf of a register with the
                                                           same clock in the ECO netlist that has fewer
                                                           than 8 loads, and stops with an error if there
                                                           is none.
R4-5   The last-miss stage can move a port        medium   It moves a register only between leaves of the signoff clocks and equivalence on both revisions
       register onto another gate's leaf, which            taps' ungated register trees. Gated registers
       changes its enable.                                 never move.
R4-6   Divergent clock paths of about 2 ns carry  medium   The spread target stays at the slow corner as  signoff slack (setup and hold, every mode and
       0.1 ns of OCV each way, and delay cells             2.1 sets it. The fast corner's spread is       corner), scripts/clock_report.tcl (spread at
       scale unlike buffers and wire, so matching          reported beside it, and hold is repaired at    both corners)
       at slow alone can leave fast hold misses.           both corners.
R4-7   A gate's clock leads its registers by the  medium   None. The gating checks are timed with the     signoff slack (gating checks, every mode and
       levels below it, which comes off every              tree in place.                                 corner)
       enable path, and a cloned enable spans up
       to four taps.
R4-8   A clone that drives 1 to 3 registers needs low      A gate is cloned under a tap only where the    tree stage log (44 gates, 68 clones) and
       delay cells for the levels it skips. All            tap holds at least 16 of its registers, and    matching report
       gates are open in capture since SCE is              the rest within 300 um join the nearest clone.
       test_mode.                                          The test enable stays test_mode, as 2.3 fixes
                                                           it.
R4-9   Channels of 784 um get one tap each,       low      A channel's tap sits at its centre, 392 um     text of 2.1 and 5.8, tree stage matching report
       against the 500 um band rule, and the SRAM          from either end. The SRAM lead is measured by
       lead of about 0.9 ns is three stages.               the matching report.
R5-1   The clk_reg chain walk takes the cell      medium   Only cells whose output net has one load       repair stage log (clk_reg line), signoff
       that drives the tree's first branching              (antenna diodes aside) are resized or taken    electrical on both revisions,
       net, so a trial can make the tree root a            out, so the tree root keeps its size.          scripts/clock_report.tcl (clk_reg mean, slew)
       delay cell or take it out, and clock
       nets are held from repair_design.
R5-2   The second repair round adds clk_reg's     medium   The head cell is added in the first round      repair2 report (clk_reg mean before and after),
       head cell at its table figure, and no               only, and only where clk_reg is still 0.04 ns  scripts/clock_report.tcl on the final database
       later stage measures it.                            early, so the second round sizes it on the
                                                           extraction.
R5-3   Each step re-routes the net ahead of the   medium   None in the choice of steps, since every step  repair and repair2 reports (clk_core register
       tap or group input, which other taps,               changes that net. The second round measures    spread before and after), scripts/clock_report.tcl
       groups or SRAM buffers share, after they            again after the first round's routes, and the  on the final database and on the fix stage's
       were measured.                                      repair reports give the spread before and      extraction of both grades (0.311 and 0.277 ns,
                                                           after each round.                              equal to the final figures, runs/twelfth_pass.rst)
R5-4   clk_reg and the SRAM advance are set       low      Changes are timed, so only removals and new    scripts/clock_report.tcl on the final database
       against a predicted register mean that              cells are estimated, and the second round      (macro advance, clk_reg mean)
       reads early when a new cell adds more               measures the mean again.
       than its table figure.
R5-5   A failed round of the fix stage leaves     low      The report says that the last round was not    fix stage report
       its figures after on stale parasitics,              extracted, and lists as left only the pins
       and lists pins that round two mended.               that still miss.
R6-1   The scheduler pick, +0.616 ns at 8.333 ns, high     The pick is a class of its own (8.2, 8.3).     signoff timing on the grade's final database,
       is -0.217 ns at 7.5 ns, but the plan had            The sign-off extraction gives -0.042 ns at     scripts/target_report.tcl (pick margin) on it
       no class for it.                                    7.5 ns on the same path, the project's target
                                                           report -0.217 ns, and both are listed.
                                                           Repair at 7.5 ns first, then duplicated flag
                                                           registers as a grade-only patch.
R6-2   The plan said that synthesis maps at       medium   ABC's delay mapping gives the same netlist at  cmp of the two grades' 1_synth.v,
       7.5 ns and also that its netlist is the             either period (cmp), and the die and core are  2_floorplan.odb and 4_pdn.odb, recorded in
       same, and a die sized from cell area would          the frozen values of 3.6, so the floorplan     runs/twelfth_pass.rst
       leave the locked outline.                           cannot move.
R6-3   Only pins, pin order and outline are held  medium   ``make signoff`` compares the feed points of   make signoff (feed points of both final
       to rmc_top, so a change of the straps or            both final databases, and cmp shows the        databases), cmp of 4_pdn.odb
       the macros would go unseen.                         power-grid databases equal.
R6-4   The fallback of the gearbox's own class    medium   Each class has a next step on its own          placement, global route and routed records of
       moved the write staging FIFO, which holds           endpoints (8.3): a group for the held-beat     the grade in runs/twelfth_pass.rst
       neither end of its paths, and moving the            registers and their gates, and gate clones
       read staging enable logic kept the 800 um           of the read staging FIFO toward the DFI edge.
       to the gates.
R6-5   An RTL fix for the grade alone would       medium   A grade-only RTL change is a patch that        equivalence proof in make signoff where a patch
       change rmc_top's netlist and its handed-            ``make GRADE=133`` applies to a copy, proved   exists, cmp of rmc_top's databases with release
       over GDS and ECO count.                             sequentially equivalent to release 1.1.        1.1's
R6-6   The grade draws 11% more current on a      low      Release 1.1 has 0.14% and 0.17% of drop, so    signoff ir on the grade's final database
       frozen grid, with no drop figure.                   the grade's figure is about 0.2% of the 3%
                                                           limit.
SG-1   A fix in the shared RTL or scripts for     high     A change that only the grade needs sits        cmp of rmc_top's databases of releases 1.2
       the grade changes rmc_top's netlist,                behind ``GRADE=133``, and rmc_top's            and 1.3 with those of the release 1.1 build
       placement and tree, so its handed-over              databases stayed byte-identical to release     (runs/twelfth_pass.rst,
       database no longer rebuilds.                        1.1's until the repairs RF-1 to RF-4 changed   runs/fourteenth_pass.rst)
                                                           the RTL of both grades.
SG-2   A grade target that three versions miss    medium   The grade may end SIGNOFF OPEN with only its   release runs of rmc_top, rmc_top_eco and
       could never reach the release's PASS.               listed misses, and the README says that it is  rmc_top_133
                                                           not signed off. rmc_top and its ECO revision
                                                           must pass.
SG-3   The cells setting of 62,000 reads as a     low      The setting is the planned size as for         signoff size on the grade (24,872 cells
       ceiling of twice the estimate.                      rmc_top, and the limits file says so.          synthesized)
SG-4   One register added on a port-to-port path  medium   The grade's RTL is rmc_top's, file for file.   make signoff and CI (the grade's design file
       passes the locked bench, which has a                A grade-only RTL change would be a patch       against design.json), the equivalence proof
       valid/ready host and a random PHY latency.          proved sequentially equivalent (R6-5).         where a patch exists
SG-5   At 7.5 ns the reset tRFC of 20 cycles is   medium   The reset values stay. After any register      interface specification 2.2 and 4.1.1,
       150 ns against 160 ns, so a joint reset             reset, rst_core_n is held low until            integration notes section 10, every bench run
       starts PREA and eight REFs too close.               DRAM_TIMING0/1 hold the DDR3-1066 values.      at 7.5 ns (from release 1.3)
SG-6   The DDR3 checker's minima and tREFI were   medium   The checker derives each minimum and tREFI     bench and gatesim of rmc_top_133 (run
       constants in DRAM clocks of 960 MT/s, so            from the part's ns values and the run's        signoff_133_release13), tests/cases/
       at 1.875 ns it let a tRFC of 144 ns and a           clock, and bounds the gap by 9 x tREFI. At     ddr3_checker_bad.sh in make cases (reset words
       tFAW of 45 ns pass and bounded the REFRESH          7.5 ns every run writes the DDR3-1066 words    at 7.5 ns fail on tRFC, a 72 us core reset
       gap at 63.2 us, and no run at 7.5 ns                before each core release that the boot rule    fails on the gap), make bench-12-compare (the
       followed the boot rule.                             holds back. At 8.333 ns the runs are           twelve runs at 8.333 ns against release 1.2)
                                                           unchanged.
RF-1   A row that ends 16 or 32 bytes into the    high     The entry hold compares in 16-byte units, and  bench run review (case_hold_at_entry,
       next block leaves bytes that no block               the pick-time hold adds [COMMITTED,            case_hold_at_pick), model run messages and
       command covers, and a host read of them             WRITE_ADDR) and the beats that WRITE_ADDR can  messages_no_range (MC-15)
       got the old DRAM contents, at entry and             reach in the cycle before the READ (4.4).
       at the pick.
RF-2   A read held at the pick and a younger read high     Blocks and the oldest read claim their banks,  bench run review
       that owns a bank deadlock the scheduler:            and another read owns its bank only while      (case_held_read_and_bank_owner), model runs
       the held read waits for block B, B                  nothing claims it (4.3, model-checking         pipeline and pipeline_read_owners (MC-16)
       follows block A, and A needs a PRE that             appendix 5.6).
       only the younger read could issue.
RF-3   A STOP_LEVEL of 982 to 1,023 raises stop   high     The stop threshold never falls below the 43    bench run review
       before tier one holds a block, and the              rows of a block, so these values act as 981    (case_recording_at_stop_level)
       drain never starts one.                             (5.3, interface specification 4).
RF-4   A flush whose target ended 2,006 to 2,048  high     A flag that the drain has read past the        bench run review (case_flush_of_old_segment)
       rows earlier aliased on the 11-bit row              target's end replaces the pointer compare in
       pointers and cut the open segment with a            settling and stops the short block (4.5).
       short block.
RF-5   A segment with no stored row that ends at  high     The boundary queue flags an entry that ends    bench run review (case_empty_segments)
       the end pointer of the segment before it            at the end pointer of the one before it, and
       was read past in the take cycle of that             the drain does not read in the take cycle of
       segment and never taken, so descriptors             a segment followed by such an entry.
       and recording stopped.
RF-6   With host_rd_ready low, the oldest read    high     While reads wait for the host, the oldest read bench run review (case_stalled_host), model runs
       kept its row open against the PRE of a              neither claims its bank nor holds a PRE (4.3,  pipeline_host_stop and pipeline_rule_1_4 (MC-17)
       younger block, so a host that stopped               model-checking appendix 5.3 and 5.6).
       taking beats stopped the drain at the
       first block in that bank.
RF-7   A host that takes one beat about every PHY high     Reads wait for the host from a cycle with no   bench run review (case_paced_host)
       read latency keeps a beat in flight, so             free staging entry after a refused beat until
       the read staging never fills, and the               every entry is free, and a read that waits
       oldest read kept its bank for all of its            only for the PHY keeps its bank (4.3,
       beats while the block of that bank and              interface specification 3.3).
       every later block waited (0.05 row per
       cycle at one beat in 16 cycles).
====== ========================================== ======== ============================================== ================================================

The review of the reset rule worked these cases without a fault: boundary
queue, segment-end and descriptor words read only under a valid or a select
that has a reset; write staging data and mask loaded only under a reset
valid; host_rd_valid and host_rd_last from reset registers; no transfer
register between the domains without its reset; no clock-gate enable from a
register without reset; recovery and removal of the new reset trees at
placement (+4.111 ns and +0.642 ns).

The bench runs are the runs of the top-level testbench that the sign-off
bench check executes: workload, burst, readback (two seeds), resets,
reset_cycles, registers, review, murphi and random (two seeds). The DDR3
checker of the memory model, the SRAM wrapper assertions and the drain's
assertions are active in every one of them, and the data are compared with
the reference model. The model runs are the Murphi runs of ``make model``
(specification, appendix section 4), and a run marked "must fail" has to
report its counterexample. signoff timing, crossings and ir are checks of the
sign-off command. The floorplan check is ``scripts/check_floorplan.py``. The
scan shift simulation (``scripts/scan_shift.py``) and the clock report
(``scripts/clock_report.tcl``), which gives the macro clock advance and the
hold slack at the macro pins, are the project's own scripts, run by
``make checks`` on the final database.
