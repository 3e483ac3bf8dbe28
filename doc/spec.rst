=========================
Ipiales-RMC specification
=========================

1 Design
========

Ipiales-RMC is the record memory controller of a four-channel streaming
digitizer. It takes one 384-bit row of samples per core cycle from the ADC
demultiplexer, buffers the rows in twelve single-port SRAM macros (tier one),
regears them into 256-bit beats and writes them as 2 KB blocks to a 32-bit
DDR3 channel through an external PHY at a 4:1 clock ratio. The host reads
recorded data back over a valid/ready link, and reads segment descriptors and
status over AXI4-Lite. The block is implemented flat in IHP SG13G2 as one
level, ``rmc_top``, with 13 SRAM macros and about 31,000 standard cells
(section 6).

What is seen at the ports and registers is specified in the Ipiales-RMC
interface specification. That document is binding, and this one describes the
design behind it, its floorplan and the derivation of its sizes and margins.

1.1 Data flow
-------------

The ingress registers each word at the west edge, marks trigger and segment
boundaries, stamps each segment with the time base and writes the row into
tier one. Tier one is a ring of 1,024 rows held in two groups of six 512x64
macros. Row *n* is written to group *n* mod 2 at address (*n*/2) mod 512, at
the same address in all six macros of its group. A full-rate burst therefore
alternates between the groups every cycle, and the drain reads whichever group
is idle.

The drain reads rows in order and packs them, 48 bytes each, into a byte
stream. Its gearbox turns two 384-bit rows into three 256-bit beats. The
stream is cut into 2 KB blocks at the 2 KB boundaries of the DRAM address. The
drain pushes the beats into the write staging FIFO and hands each block to the
scheduler as a block command with its length. The scheduler writes a block as
up to 64 BL8 WRITEs, one per cycle, which is the DRAM peak. Host read requests
enter the same command queue through the readback unit, and their bursts
return through the read staging FIFO to the host link. Segment ends pass from
the ingress to the drain in a boundary queue, and the drain writes the
descriptor of a segment once the segment's last row is placed.

The widths and rates along the data path are listed below.

============================== ======== =========================================
Path                           Bits     Rate
============================== ======== =========================================
Acquisition to tier one        384      one row per cycle (5.76 GB/s)
Tier one to drain              384      one row per cycle from the idle group
Drain to write staging         256      one beat per cycle
Write staging to DFI           256      one beat per cycle (3.84 GB/s, DRAM peak)
DFI to read staging to host    256      one beat per cycle
Drain to descriptor macro      64       two words per segment
============================== ======== =========================================

During a full-rate burst the drain takes 0.611 row per cycle, two rows every
three cycles at the measured write efficiency of 91.6% (section 5.6). Its
first block starts once tier one holds 43 rows, and tier one then fills at
0.389 row per cycle, so a burst that starts with tier one empty runs for about
2,500 rows (21 us) before ``acq_stop`` rises at the reset value of
STOP_LEVEL.

1.2 Units
---------

Each unit is one module, with small helpers named after their unit. The units
are listed below in the order of the data, with their planned storage.
Section 6 gives the synthesized counts.

=============== ============================================================= =================
Unit            Function                                                      Storage
=============== ============================================================= =================
acq_ingress     Port registers, trigger and segment marking, 48-bit time      about 1,000 flops
                base, write pointer, free-row count and ``acq_stop``,
                dropped-row and dropped-trigger counts, boundary queue of
                eight segment ends, write announcement to tier1_ctrl
tier1_ctrl      Group arbitration per cycle (the ingress write has priority,  about 50 flops
                the drain reads the idle group), macro addresses
tier1_lane (x6) One 64-bit lane: group A and group B macro, write data        2 x 512x64 SRAM,
                register driving both DIN pins, hold delay cells, address and about 150 flops
                control registers per macro, group read mux, read capture
                register
drain           Read pointer, 384-to-256 gearbox, parked beats, block         about 700 flops
                forming, block commands, short blocks, flush, descriptor
                writes, WRITE_ADDR, DESC_COUNT
staging_fifo    Write staging between the drain and the DFI, entries of 289   STAGE_DEPTH x 289
                bits (last beat, byte mask, data)                             flops
dram_sched      Command queue, bank state, pick, refresh, DDR3 timing, DFI    about 1,500 flops
                command and data timing, COMMITTED
readback        Host requests, split at 2 KB boundaries, hold rule, read      STAGE_DEPTH x 256
                staging FIFO, host beat output                                flops, about 200
                                                                              more
desc_store      Descriptor writes from the drain, descriptor reads for the    1 x 256x64 SRAM,
                register bus                                                  about 150 flops
core_regs       clk_core end of the register transfers: configuration         about 200 flops
                capture, flush and descriptor-read handshakes, event toggles,
                held status values
reg_file        AXI4-Lite slave, registers, interrupt, clk_reg end of the     about 400 flops
                handshakes
=============== ============================================================= =================

The SRAM macros, the clock gates and the reset synchronizers sit behind the
wrappers ``sram_512x64``, ``sram_256x64``, ``clock_gate`` and ``reset_sync``.
The read staging FIFO is a second instance of ``staging_fifo``.

1.3 Memories
------------

Every memory of the block is listed below.

========================== =============================== ===== ===================================
Instance                   Macro                           Count Use
========================== =============================== ===== ===================================
u_lane[i].u_ram_a, u_ram_b RM_IHPSG13_1P_512x64_c2_bm_bist 12    tier one, lane *i* of group A and B
                           (784.48 x 191.34 um)
u_desc.u_ram               RM_IHPSG13_1P_256x64_c2_bm_bist 1     128 descriptors of two 64-bit words
                           (784.48 x 118.78 um)
write and read staging     flops, STAGE_DEPTH entries      2     rate matching at the DFI
========================== =============================== ===== ===================================

The BIST port and the bit mask of each macro are tied inside its wrapper, and
A_DLY is tied to 1 as the macro datasheet (RM_IHPSG13_1P_512x64_c2_bm_bist
datasheet, operation tables and signal list) recommends. A macro is never read
and written in the same cycle, and the wrapper asserts this.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clock inputs on the south edge, listed below.

======== ========= ================================== ===================================
Clock    Period    Source                             Logic
======== ========= ================================== ===================================
clk_core 8.333 ns  960 MS/s sample clock divided by 8 every unit except the register file
clk_reg  16.667 ns clk_core divided by 2              reg_file (AXI4-Lite, registers)
======== ========= ================================== ===================================

Both clocks come from the chip's clock unit, clk_reg by division of clk_core,
with rising edges aligned at the pins. The SDC creates clk_reg on its own port
with exactly twice the clk_core period (16.666 ns) and a common edge at time
zero, so every path between the domains is timed as synchronous. At 16.667 ns
the timer would find edges 1 ps apart between the domains. Held multi-bit
values are sampled directly across the boundary, and events cross as toggles,
never as one-cycle pulses. The clock pins may differ in phase by up to 0.1 ns.
The SDC adds this to the uncertainty of every path between the domains
(0.35 ns setup, 0.15 ns hold), and the integration notes state it as a
requirement on the chip.

The SRAM clock pins are clocked 0.5 ns ahead of the registers, which serves
as margin on the SRAM read path (section 5.1). Wide registers loaded under an
enable (staging FIFO entries, wide capture registers) are gated through
``clock_gate``, an ``sg13g2_slgcp_1`` whose test enable is ``test_mode``.

The clock pins sit at the foot of the column gap on the south edge. The
clk_core distribution is built by script as a matched tree of
``sg13g2_buf_16`` from that pin to 16 taps, one at the centre of the
registers of each register region, and the tree builder then runs below
each tap on that tap's own registers. The regions are listed below, with
their tap counts as the sink map of the placed design gives them.

================================= ===== ==========================================
Region                            Taps  Registers under each tap (commit of 5.8)
================================= ===== ==========================================
West ingress strip                3     340 to 480
Lane channels                     6     154 to 160, and the channel's two SRAMs
East strip                        3     1,140 to 1,690
North strip (readback, drain)     4     670 to 1,520, and the descriptor SRAM
================================= ===== ==========================================

A strip longer than 500 um is cut into bands of equal length along its long
side, and each band gets one tap. A band with fewer than 64 registers joins
its neighbours. Registers that lie in the gaps between the regions join the
nearest tap. Every tap is four buffers from the pin: the root beside the
pin, a centre buffer in the column gap at the middle channel row, one branch
buffer for each strip and for each channel row, and the tap itself. The
branch buffer of a strip sits at the centre of its taps, and that of a
channel row in the column gap, at the same distance from the two channel
taps of its row. The distribution cells are placed FIRM on free sites
nearest their computed points, so that no other cell takes those sites.
Their nets are routed on Metal3 to Metal5, the layers of every clock net,
since the router takes one layer range for all clock nets.

Each tap drives its ungated registers through one ``sg13g2_buf_8`` and its
clock gates through ``sg13g2_buf_8`` drivers of at most 8 gates each, so
that the gated and the ungated branches of a tap start at the same level. A
clock gate whose registers lie under several taps is cloned for each tap
that holds at least 16 of them, with the same enable and test enable. A
smaller group of its registers joins the nearest such clone whose
registers' centre lies within 300 um of its own, and keeps a clone of its
own otherwise. Every gate sits at the centre
of its own registers. The tree builder then runs on each tap's register
net, on each gate's output net and on clk_reg from its pin, with leaf
clusters of at most 8 sinks (the kit's fanout limit) within 80 um. Its
clusters come in powers of two, so most leaves hold 4 to 6 registers and
leave room for the ECO's flops. It drives up to 16 branches from the root
of a tree, so the loads of every clock net over the fanout limit are split
into groups of at most 8, each behind an ``sg13g2_buf_8`` at its centre.

The branches are matched on global-route parasitics. Within each tap, the
registers of each gate and the ungated registers are brought to the latest
of them by delay cells (``sg13g2_dlygate4sd*`` or ``sg13g2_buf_2``) ahead
of the gate or the register driver, and each tap is brought to the latest
tap by delay cells at its input. The latest tap of the first round is the
target of every round, so that a cell that overshoots does not raise it.
Each SRAM clock pin has its own ``sg13g2_buf_8`` beside the pin, fed from
the input of its channel's tap (the descriptor SRAM from that of the nearest
north tap), ahead of any delay cell of the tap, with delay cells ahead of
the buffer that set it 0.5 ns ahead of the register mean.
The clk_reg tree gets delay cells at its root until its mean register
arrival is 0.1 ns ahead of the target, because the estimates move by up to
0.1 ns from round to round.

Detailed routing moves the taps and groups by up to 0.3 ns from their
global-route arrivals, most of it on the long branch nets, and some SRAMs by
up to 0.16 ns. Both repair rounds on the extracted design therefore match
them again before hold repair. Each tap, and then each gate's registers and
each tap's ungated registers, more than 0.03 ns from the target takes one
step: a delay cell ahead of its input is taken out or changed for another
cell of the table, or a new one is added at its input. The target is the
register mean, or the latest tap that its own delay cells cannot bring
forward. A change is timed on the extraction before it is kept. A removal
counts at the cell's own delay, and a new cell at the median delay of the
cells of its kind that drive the same kind of cell, since the table's
figures hold for a light load only. The second round corrects what these
two miss. Ahead of the matching, each tree buffer that drives a register
clock pin with more than 0.14 ns of slew at the slow corner is changed for
the next larger buffer. Against the register mean that the
steps lead to, each SRAM more than 0.58 ns ahead gets one more delay cell in
front of its buffer, and the delay cell in front of the buffer of each SRAM
less than 0.42 ns ahead is changed for a shorter one or taken out, where
that brings it within 0.44 to 0.58 ns. clk_reg is brought within 0.03 ns of
clk_core's mean by resizing the single-load cells of its root chain, each
size timed on the extraction. Where it is still 0.04 ns early, the first
round adds an ``sg13g2_buf_1`` at its head for the second round to size.
The last-miss stage moves an ungated port register more than 0.45 ns after
the clk_core mean to a nearby leaf of its tap's register tree that arrives
closer to it.

The targets of the tree are listed below. ``scripts/clock_report.tcl`` measures them on the
extracted design, each beside its limit, and the sign-off run measures the
clock-pin slew.

========================================= =================== ==============
Figure                                    Target              Corner
========================================= =================== ==============
clk_core register arrival spread          0.4 ns              slow
clk_core mean insertion delay             at most 2.5 ns      slow
macro clock advance, every macro          0.4 to 0.6 ns       slow
clk_reg mean arrival from clk_core's      within 0.03 ns      slow
clock-pin slew, every register and macro  below 150 ps        every corner
========================================= =================== ==============

2.2 Resets
----------

Each domain has its own active-low reset pin, which enters through
``reset_sync`` instances of two register stages. Assertion and release are
both synchronized, so a domain reset changes only right after a clock edge of
its domain, and no register of either domain samples a flop that is being
reset mid-cycle. Every other register that has a reset uses an asynchronous
reset pin driven by these synchronized resets. With ``test_mode`` at 1 every
synchronizer is bypassed and the pin drives its reset directly.

The core reset passes two synchronizers in series. The first
(``u_command_reset``) resets the DFI command registers, so DRAM commands stop,
and the second (``u_core_reset``) resets the rest of the core domain two edges
later. The sequence is listed below in clk_core edges after the pin changes.

==== ============================================ ==========================================
Edge Pin falls                                    Pin rises
==== ============================================ ==========================================
2    DFI command outputs NOP                      DFI command registers leave reset
4    core domain in reset                         core domain leaves reset
5                                                 ``acq_stop`` falls
==== ============================================ ==========================================

The last command is issued at the first edge at the latest, and the data of a
WRITE follow two cycles after it, at the third edge. Every issued WRITE
therefore has its data driven on ``dfi_wrdata`` before the core resets, and no
burst in DRAM is left undefined by a reset.

``acq_stop`` follows the raw ``rst_core_n`` pin asynchronously, so that the
front end stops at once, and falls one cycle after acq_ingress leaves reset.
In the same way ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid``, ``axi_rvalid`` and ``irq`` are gated by the raw ``rst_reg_n``
pin and fall when the pin falls. The register reset has one synchronizer
(``u_reg_reset``) and takes effect at the second clk_reg edge.

Every register on either side of a transfer between the domains (sending
toggles, receiving toggles, held request and response data) is reset by
``xfer_rst_n``, the AND of the core and register resets. A reset of either
domain thus clears both ends of a handshake together, and no toggle is
replayed or invented. The clk_core copy of the configuration registers is
reset by the register reset.

A register is reset only where its value after reset matters. Control state,
valid bits, pointers, counters, handshake toggles, flags and configuration
registers are reset, and so is every register whose reset value can reach a
control output. Data registers that are always loaded before they are read,
under a valid, an enable or a pointer that is itself reset, have no reset.
They use the same flop cells as the others with RESET_B tied high, and hold
an unknown value in simulation until their first load. This takes the core
reset net from 9,728 flops down to 1,869. The data outputs
``dfi_wrdata``, ``dfi_wrdata_mask`` and ``host_rd_data`` can then be unknown
before their first load, which the interface specification allows because
they are undefined while ``dfi_wrdata_en`` and ``host_rd_valid`` are 0.

The registers of each unit are listed below, with the flop counts of the
synthesized netlist at STAGE_DEPTH 6.

=============== =========================================== ========================================= ===== ========
Unit            With reset                                  Without reset                             Reset No reset
=============== =========================================== ========================================= ===== ========
acq_ingress     stop, time base, port valid and trigger,    port data, two write data stages, trigger 180   1,277
                segment state and counters, write pointer,  time of the open segment, segment-end
                fill level, segment-end valid, dropped      record
                counters
tier1_ctrl      write plan                                  none                                      22    0
tier1_lane (x6) macro control and address, group select,    write data, read capture                  156   768
                capture enable
drain           read pipeline and pointers, block forming,  gearbox leftover unit and parked beats,   399   1,872
                credit, gearbox and queue pointers, block   boundary queue entries, descriptor words
                queue, descriptor control and count, flush
write staging   slot pointers, count, full and empty        entries                                   17    1,728
dram_sched      sequencer, command queue, bank and rank     write data and mask                       754   288
                timers, read credit, COMMITTED, DFI
                command registers, data-phase valid bits
readback        request, hold and release, last-beat flags, read staging entries, host beat data      188   1,798
                read staging pointers, host beat valid and
                last
desc_store      macro control and address, read valid       write data, read data                     14    128
core_regs       all                                         none                                      256   0
reg_file        all                                         none                                      201   0
reset_sync (x3) none                                        synchronizer stages                       0     6
Total                                                                                                 2,187 7,865
=============== =========================================== ========================================= ===== ========

The effect of each reset is given in the interface specification, section 2.2.
Its minimum length must cover the synchronizer stages and the longest pipeline
or handshake that it clears. The needs of a core reset are listed below.

============================================================ ===============
Need of a core reset                                         clk_core cycles
============================================================ ===============
Pin to DFI command stop (first synchronizer)                 2
Command stop to core reset (second synchronizer)             2
Sampling uncertainty of an asynchronous pin                  1
Register side sees the core in reset and completes a pending 4 (2 clk_reg)
descriptor read with SLVERR
Read bursts of READs issued before the stop return           16
(longest PHY read latency)
============================================================ ===============

The PHY's read latency sets the core reset's minimum of 16 clk_core cycles
(133.3 ns). A READ issued at the edge before the command stop returns its
burst at most 16 cycles later, before the core leaves reset at the fourth
edge after the pin rises. The scheduler also ignores ``dfi_rddata_valid`` until
``core_ready``, at least 16 cycles after release, which covers the sampling
uncertainty of the pin.

A register reset needs two clk_reg cycles for its synchronizer, one for the
sampling uncertainty and one for the core side to see ``xfer_rst_n`` and drop
a transfer in progress. Its minimum of 8 clk_reg cycles is the same 133.3 ns
as the core reset's, so one reset pulse meets both.

The minimum and maximum lengths are summarized below.

========== ============================= =====================================
Reset      Minimum                       Maximum
========== ============================= =====================================
rst_core_n 16 clk_core cycles (133.3 ns) 60 us to keep the DRAM contents (5.7)
rst_reg_n  8 clk_reg cycles (133.3 ns)   none
========== ============================= =====================================

A core reset alone must leave the DRAM consistent, because the PHY and the
DRAM are not reset with the block. After release the scheduler waits for
``dfi_init_complete`` with every timing counter held at its programmed value,
issues PRECHARGE ALL and then eight REFRESH commands tRFC apart, which make up
the refreshes missed during the reset. Only then does it accept queue entries
and raise ``core_ready``, at least 16 cycles after release, and read data
that arrive before ``core_ready`` are ignored. The core takes DRAM_TIMING0
and DRAM_TIMING1 only while it prepares after a core reset (``core_ready`` at
0), so values written later take effect at the next core reset.

2.3 Modes
---------

Two timing modes are signed off. They are listed below.

===== ====================================== ========= =======
Mode  Clocks                                 test_mode scan_en
===== ====================================== ========= =======
func  clk_core 8.333 ns, clk_reg 16.667 ns   0         0
shift both clock ports 40 ns (25 MHz tester) 1         1
===== ====================================== ========= =======

Every register is scanned, in 16 chains that never mix clk_core and clk_reg
flops, so no lockup latch is needed. In the flow at placement, chain 15
holds the 203 clk_reg flops and chains 0 to 14 hold about 656 clk_core flops
each. A quarter of the 40 ns
shift period is budgeted to the tester at each end of a chain. No chain ends
on the first stage of a reset synchronizer. In shift mode both domain resets come from their pins,
which the tester holds inactive, and every clock gate is open through its test
enable.

Capture uses the tester clock as well, so no mode times a change of
``scan_en`` at the core period. The flow therefore checks only hold from
``scan_en``, and both signed-off modes hold it constant.

3 Floorplan
===========

3.1 Outline and keep-out
------------------------

The outline is a 3:2 landscape rectangle sized so that macros and standard
cells fill 53% of the core less the keep-out. The keep-out covers one fifth of
the width and one quarter of the height at the northwest corner, so it takes
1/20 of the core. With a core of width *W* and height *H* = *W*/1.5 this gives

   0.53 x 0.95 x *W* x *H* = macro area + cell area.

The figures of the derivation are listed below.

====================================== ======================
Quantity                               Value
====================================== ======================
Macro area (12 x 150,102 + 1 x 93,181) 1,894,409 um2
Flops (section 6, STAGE_DEPTH 6)       about 8,400
Flop area (sg13g2_sdfrbpq_1, 63.5 um2) about 532,000 um2
Other cells (about 22,600 at 9.5 um2)  about 215,000 um2
Cell area, scan included               about 750,000 um2
Core less keep-out at 53%              4.99 mm2
Core (the keep-out is 5%)              5.25 mm2
Core outline                           about 2,810 x 1,875 um
Keep-out                               about 560 x 470 um
Keep-out south edge                    about y = 1,406 um
====================================== ======================

The table gives the estimate made before the first synthesis. The floorplan
script measures the synthesized cell area, adds the scan flops and sizes the
die from it, and the die is frozen at RTL freeze. The outline that the flow
gives at placement is listed below.

====================================== ======================
Quantity (flow, at placement)          Value
====================================== ======================
Die                                    2,910.24 x 1,942.92 um
Core                                   2,890.08 x 1,920.24 um
Keep-out                               582.24 x 487.62 um
Planned utilization of the core less   52.9%
the keep-out
====================================== ======================

The keep-out holds the chip's process and temperature
monitor. It is a placement and routing blockage on every layer.

3.2 Lane pairs and channels
---------------------------

The macro pins are all on one long edge on Metal2, and the macros block
Metal1 to Metal4 only. Each lane is built as a facing pair. The group A macro
of lane *i* is placed unflipped (R0) above a horizontal channel with its pins
facing down, and the group B macro is mirrored (MX) below it with its pins
facing up. DIN[k] and DOUT[k] of both groups then sit opposite each other
across the channel, about 11.3 um apart per bit along the macro.

The channel holds its lane's write data register, which drives both DIN pins
through one hold delay cell, the address and control registers of both
macros, the group mux and the read capture register. The channel height is
set by routing, not by cells, as shown below.

==================================================== ==========================
Item per channel                                     Value
==================================================== ==========================
Flops (64 write data, 64 capture, 2 x 9 address,     about 150
6 control, select)
Cell area (flops, 82 delay cells, 64 muxes, buffers) about 12,500 um2
Cell density at 80 um height                         about 20%
Horizontal signals at any point along the channel    88 (64 data, 24 address
(write bits not yet dropped plus read bits already   and control)
picked up)
Metal3 tracks for them at 0.42 um pitch              37 um
Channel height at 50% Metal3 use                     74 um
Channel height                                       79.38 um (21 rows of
                                                     3.78 um)
==================================================== ==========================

At placement the flow counts 280 nets and 158 lane registers in a channel.
Traffic of the other column does not use the channel. East-west traffic that
crosses a column (write data to the east column, read data from the west
column) runs over the macros on Metal5 between the power straps, with
repeaters in the 30 um gaps between pairs and in the column gap.

A pair is 2 x 191.34 + 79.38 = 462.06 um high, and the pair pitch with its
30.24 um gap is 492.30 um. The six pairs form two columns of three, placed
east of the keep-out's east edge, and the array top lies at y = 1,458.00 um.
The west column starts at the south edge of the core. The channel positions
at placement are listed below (die coordinates).

====== ============ ====================== =========
Lanes  Column x     Channels y (um)        Opens
====== ============ ====================== =========
0 to 2 612.48 um    202.68 to 282.06,      west
                    694.98 to 774.36,
                    1,187.28 to 1,266.66
3 to 5 1,476.96 um  same heights           east
====== ============ ====================== =========

All three west channels open onto the ingress strip below the keep-out, whose
south edge lies about 177 um above the top channel. The descriptor macro is
never placed under the west column, because that would lift the top west
channel into the keep-out's shadow.

3.3 Regions
-----------

The regions of the core and their contents are listed below.

======================================= ====================================================
Region                                  Contents
======================================= ====================================================
West strip, south of the keep-out       acq_ingress, acquisition pins
Macro array, two columns of three pairs tier1_lane channels, gaps for repeaters and
                                        pass-through
East strip                              drain and gearbox at mid-height, write staging FIFO,
                                        dram_sched, DFI registers at the edge
Northeast                               readback and read staging, between the DFI read data
                                        (east) and the host pins (north)
North strip, above the east column      desc_store macro, pins facing south
South edge, beside the array            reg_file, core_regs, AXI logic, AXI, reset and scan
                                        pins, clock pins at the foot of the column gap
======================================= ====================================================

There is no combinational path between acq_ingress and the drain, which lie
on opposite sides of the array. The group decision and the read pointer cross
the die through registers. Spare cells for the ECO are placed near the drain's
read-start logic at the east side of the array.

3.4 Pins
--------

Pins are placed by interface prefix on their edges, as listed below.

======================= ================== ==== ======================== =============
Interface               Prefix             Pins Edge                     Pitch
======================= ================== ==== ======================== =============
Acquisition             ``acq_``           387  west, below the keep-out about 3.6 um
DRAM PHY (DFI)          ``dfi_``           632  east                     about 3.0 um
Host link               ``host_``          293  north, at the northeast  about 3.4 um
                                                                         over 1,000 um
Register bus, interrupt ``axi_``, ``irq``  107  south                    free
Clocks and resets       ``clk_``, ``rst_`` 4    south, clocks at the     free
                                                column gap
Test                    ``scan_``,         34   south                    free
                        ``test_mode``
======================= ================== ==== ======================== =============

3.5 Power and routing
---------------------

Signals route on Metal1 to Metal5. The grid has Metal1 followpins, Metal5
horizontal straps and TopMetal1 vertical straps, and Metal5 straps cross each
macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!). The block's supply pins are
its TopMetal1 straps. The chip's TopMetal2 rails feed them from above, so the
static IR drop is analysed with feed points where those rails cross TopMetal1.
The TopMetal1 straps are 2.20 um wide at a pitch of 100.8 um, with a VDD and
a VSS strap centred on the column gap, and the Metal5 straps are 2.00 um wide
at 98.28 um. The block is one level, and the 3% drop limit per rail applies
to it from its TopMetal1 pins down. The drop in the chip's TopMetal2 belongs
to the chip's budget. The integration notes state this split. The chip's
TopMetal2 rails are taken as horizontal, VDD and VSS alternating every
100.8 um (201.6 um between rails of one net), and the drop is judged with a
feed point wherever a rail crosses a strap of its net, 507 points in all.

3.6 RTL freeze
--------------

The RTL is frozen at commit 0886ad5, the last change to rtl/ and design.json
before the first whole sign-off run, which called for no RTL change. The
outline is frozen with it, as listed below.

====================================== ======================
Quantity                               Value
====================================== ======================
Die                                    2,910.24 x 1,942.92 um
Core, lower left corner at             10.08, 11.34 um
Core                                   2,890.08 x 1,920.24 um
Keep-out, northwest corner of the die  582.24 x 487.62 um
====================================== ======================

From the freeze on, a change to the RTL needs a reason from a report, a
review finding or a failing test, stated in its commit message, and coverage
is part of every CI run.

4 Operation
===========

4.1 Pipeline
------------

The pipeline of the RTL is listed below in clk_core edges. Edge *P* is the
edge at which the port register accepts a word, and edge *D* the edge at
which the drain registers a read decision.

======================== =================================================== =====================
Path                     Registers in order                                  Edges
======================== =================================================== =====================
Acquisition pin to macro port register (*P*), marking (*P* + 1), extra       macro write at *P* + 4
write                    stage (*P* + 2), lane write register (*P* + 3)
Write announcement       tier1_ctrl register (*P* + 1), drain read decision  3 before the macro
                         (*P* + 2)                                           edge (2 needed)
Drain read to write      read decision (*D*), lane address register          FIFO entry at *D* + 4
staging                  (*D* + 1), macro edge (*D* + 2), capture register
                         (*D* + 3), FIFO entry (*D* + 4)
Accepted row to          used count (*P* + 1), stop register (*P* + 2)       2 (limit 4)
``acq_stop`` at the pin
Scheduler pick           registered flags, pick and bank-state update, DFI   1
                         command register
WRITE to write data      WRITE in cycle *t*, ``dfi_wrdata`` in cycle *t* + 2 2
READ to read data        ``dfi_rddata_en`` in *t* + 2, burst by *t* + 16,    up to 18
                         read staging, ``host_rd`` register
======================== =================================================== =====================

The drain has no separate gearbox register. A beat is formed from the capture
register or from beats parked in the drain (section 5.4) and written into the
FIFO entry. The DFI and host link outputs are driven from registers placed at
their edge.

4.2 Tier one and the drain
--------------------------

A write to tier one is never stalled. In a cycle in which one group is
written, the drain can read only the other group. The drain reads at most one
group of a lane in a cycle, and the lane's capture register takes every macro
read at the next edge (*D* + 3 in section 4.1), so no row is read that the
drain does not capture. The extra stage on the write path lets acq_ingress
announce each write to tier1_ctrl at *P* + 1, so the drain's read decision at
*P* + 2 knows the write group three edges before the macro edge at *P* + 4,
one more than the two that the decision needs.

During a full-rate burst the write group alternates every cycle. Consecutive
rows alternate groups too, so the drain reads consecutive rows only in runs,
and a pause in its reads is always an even number of cycles. The gearbox needs
two rows every three cycles to send one beat per cycle. Four reads and a
two-cycle pause give six beats in six cycles, exactly one beat per cycle with
no slack. A lost read slot forces the next even pause and costs two beats, so
the drain's flow control must never miss a read window during a burst
(section 5.4).

The drain starts a block once tier one holds all of its rows, or on a flush.
This read-start decision is one named term in the drain, because the ECO adds
a second start condition to it.

4.3 Scheduler
-------------

The command queue holds QUEUE_DEPTH = 4 entries, shared by block writes and
readback reads. An entry is one block (up to 64 WRITEs) or one read of up to
2 KB. A read enters the queue only while at least two entries are free, so
one entry is always left for a block write. An entry is not picked in the
cycle in which it is written.

Each cycle the scheduler issues at most one row command (ACT, PRE, PREA or REF
on phase 0) and one column command (READ or WRITE on phase 2). Per-entry flags
(bank ready, row hit, row command ready) are computed from the bank state and
the timing counters and registered, and the pick in cycle *t* uses the flags
registered at the start of *t*. The pick and the bank-state update take one
cycle together. The flags are computed for the cycle in which they are used
(a counter at 1 counts as expired), so registering them costs no cycle.

Because the flags are one cycle old, they do not include the command issued in
the previous cycle. The rules below cover that command.

========================================= ========================================= ==============================
Command in cycle *t* - 1                  Blocked in cycle *t*                       Limit covered
========================================= ========================================= ==============================
ACT or PRE to bank *b*                    every entry of bank *b*, PREA, REF        bank state, tRAS, tRP, tRCD
PREA or REF                               every entry, PREA, REF                    tRP, tRFC
READ or WRITE to bank *b*                 PRE to bank *b*, PREA                     tRTP, tWR
ACT to any bank                           ACT to any bank                           tRRD, tFAW
WRITE                                     READ                                      tWTR
READ                                      WRITE                                     tRTW
========================================= ========================================= ==============================

The rank-wide limits (tRRD, tFAW, tWTR, tRTW, tRFC) are checked against live
counters that include the previous cycle's command, never against registered
flags. From cycle *t* + 1 on, every limit is held by the counters that the
command loaded.

Column commands of one kind keep their order. WRITEs follow the order of the
drain's blocks, and READs the order of the host's beats, because write data
leave one in-order FIFO and read data return to the host with no tag. A READ
may pass a WRITE to another block, and a WRITE may pass a READ. Row commands
for younger entries may go early to other banks, which is how the scheduler
works around bank conflicts and opens the next block's bank during the current
block. ACT and PRE are issued only for the owner of their bank. Block writes
and the oldest read claim their banks, and the oldest claimant of a bank owns
it. The oldest read does not claim while reads wait for the host, as defined
below, so a host that takes beats slowly or not at all never keeps a block
from its row. Any other read owns its bank only while it is the oldest
entry of that bank and no claimant is queued for it, so a read waiting behind
the oldest read never keeps a block from its row either. A started block's
bank is not precharged before its last WRITE.

A read staging entry is reserved by a READ and freed in the cycle after its
beat moves to ``host_rd_data``. readback registers a refused beat, a cycle in
which ``host_rd_valid`` is 1 and ``host_rd_ready`` is 0. Reads wait for the
host from the cycle after one in which no entry is free and the refused-beat
register is 1, and they stop waiting in the cycle after one in which every
entry is free. A read whose entries wait only for the PHY's read latency
therefore keeps its bank. The wait ends only with every entry free, because a
host that takes a beat now and then would otherwise hand the bank back to the
read between a block's PRE and its ACT.

A read that waits for the host keeps its place in the queue, and claims its
bank again once every entry is free. Then at most the two blocks of the open
row of that bank hold its PRE, so its first READ follows within the time
listed below, at the reset values of the DRAM timing.

============================================== ======
Step                                           Cycles
============================================== ======
Wait flag, claim and owner registers           3
WRITEs of two blocks, 86 cycles each           172
tWR, PRE, tRP, ACT and tRCD                    11
One refresh request to REF, and tRFC           111
Total, rounded up                              300
============================================== ======

A block also waits for a read that waits for the host for a bounded time.
READs are issued only between blocks, so a read whose entries are all free
issues its READs after the last WRITE of one block, and the block after it
waits for the read only when it needs the read's bank. With a host that
takes at most one beat in two cycles, the second beat of the read's data is
refused in the cycle after it returns, and the block owns the bank three
cycles later. The block's first WRITE then follows the last WRITE before it
within the time listed below, for a PHY read latency of *L* cycles.

============================================== ========
Step                                           Cycles
============================================== ========
tWTR after the last WRITE                      4
Six READs                                      6
PHY read latency, and the second beat          *L* + 1
Refused-beat, wait flag and owner registers    3
PRE, tRP, ACT and tRCD of the block            6
Margin for the first WRITE                     5
One refresh request to REF, and tRFC           111
Total                                          *L* + 136
============================================== ========

A PRE waits while another entry of its bank is the oldest of its kind and hits
the open row, because that entry may take a column command in the same cycle.
The oldest read does not hold a PRE while reads wait for the host and no entry
is free, because it cannot take a READ then. Holding the column command for
the PRE instead could deadlock, because a held oldest read can wait for the
WRITEs of a younger block on the same row.

A block's first WRITE is issued once its row is open, the write staging FIFO
is full or holds the whole of a short block, and no WRITE was picked in the
two previous cycles. From then on the block keeps the column slot, with at
most one WRITE per cycle. Each WRITE needs its beat staged, which means that
the FIFO count plus this cycle's push must be at least one more than the
WRITEs picked and not yet popped. A drain that falls behind therefore pauses
the block and never sends wrong data. A READ is issued only against a free
read staging entry, which it reserves.

A refresh timer raises a request every tREFI cycles. While the request waits,
no ACT, no READ and no first WRITE of a block is issued, and the block write
in progress completes. PREA follows once tWR, tRTP and tRAS allow, then REF
after tRP. Every bank is closed at each refresh, so no row stays open longer
than tRAS max (9 x tREFI).

The longest wait is for a full block whose first WRITE is issued in the cycle
before the request is raised. During a block the drain reads at least one row
in every two cycles while it has staging room, because all of the block's rows
are in tier one before it starts, and an ingress write takes the drain's group
for one cycle only, the next write going to the other group. Two rows give
three beats, so the 64 WRITEs come at no less than three in four cycles
(section 5.4) and span at most 86 cycles, counting none of the beats staged
when the block starts. The wait is listed below in cycles from that first
WRITE, with tWR at 5 and tRP at 2, as in the reset values and the 133 MHz
grade's words.

================================================= =====
Step                                              Cycle
================================================= =====
First WRITE of the block                          0
Refresh request raised                            1
Last WRITE, 64 WRITEs at three in four            85
PREA, after tWR                                   90
REF, after tRP                                    92
================================================= =====

REF thus comes at most 91 cycles after its request. The earliest REF comes
two cycles after its request, when every bank is closed. Requests come exactly
tREFI apart, so two REFRESH commands are at most tREFI + 91 - 2 =
tREFI + 89 cycles apart, the bound of the interface specification, section
3.2. Each cycle by which tWR or tRP is programmed higher adds one cycle. tRAS
and tRTP do not reach the bound, because no ACT or READ is issued after the
request, so without a block in progress REF follows the request within
tRAS + tRP cycles. The drain hands at most one ended segment to the
descriptor writer in two cycles, so a segment that ends inside the block with
no stored row can hold the drain two cycles more. At most eight segments are
pending, so such segments add up to 14 cycles.

COMMITTED advances by 32 with each WRITE, and jumps to the next 2 KB boundary
after the last WRITE of a short block.

4.4 Readback and the hold rule
------------------------------

The readback unit accepts a host request when it has room and the core is out
of reset. It splits the request into read entries that never cross a 2 KB
boundary, so a read never crosses a DRAM row. The hold rule of the interface
specification, section 3.3, is checked in readback before an entry enters the
queue. A beat *b* is held while

   (*b* - COMMITTED) mod 2\ :sup:`24` < (WRITE_ADDR - COMMITTED) mod 2\ :sup:`24`

with both addresses taken as beat addresses and WRITE_ADDR rounded up to a
whole beat. After a core reset both addresses are 0 and the range is empty, so
reads of old data proceed at once. A held entry waits in readback with every
later entry of the host behind it, and the entry kept for block writes lets
the drain advance COMMITTED past it.

A beat requested at or above WRITE_ADDR can enter the range after its entry is
queued, when the drain then takes its block. The scheduler therefore checks
the hold again at the pick. The oldest read is held while its beat falls in a
queued block at or after that block's next WRITE, in the block command on
offer, or in the range above. The last term covers the leftover of a row that
straddles the end of the last block, which no block command holds yet. The
check is registered in the cycle before the READ, so it also holds the beats
that WRITE_ADDR can reach in that cycle: the first beat of the next block when
the next row read ends in that block, and the rest of the block when
WRITE_ADDR jumps to the next 2 KB boundary after a short block. A held read
keeps only the reads behind it waiting, because the entry kept for block
writes lets the block that writes its beat into the queue. A READ picked
before the drain offers the block returns the old contents, and one held at
the pick returns the drain's data. A READ thus never addresses bytes whose
WRITE has not been issued.

The leftover of a row that straddles the last full block stays in the drain
until a later row or a flush completes its block. A host read of it is held
while acquisition is idle until a flush commits it, so the host must flush
before it reads the newest segment (interface specification, section 3.3).

4.5 Blocks and flush
--------------------

The drain cuts the byte stream at each 2 KB boundary. A short block (on a
flush in the base revision, and at every end-of-segment marker after the ECO)
is rounded up to 64 bytes. The bytes beyond the data, up to that 64-byte
boundary, are masked with ``dfi_wrdata_mask``. The drain's DRAM address then
moves to the next 2 KB boundary and the gearbox restarts with the next row. No
block therefore crosses a DRAM row or bank.

A flush ends at the final row of the newest segment that has ended when the
core sees the request. The boundary queue gives that row or, when the queue is
empty, the last segment that the drain has taken. The drain keeps a flag that
is set once it reads a row beyond that segment's end, because the 11-bit row
pointers cannot show how far it has read past it. With the flag set every row
of the target lies in a committed block, so the flush cuts no short block and
ends once COMMITTED has passed the target's last byte. Rows of a segment still
open are not flushed, and the next segment starts at a new 2 KB boundary, so a
segment always lies contiguous in DRAM and its descriptor can describe it. A
second flush request while one is busy is kept and started when the first
ends. The flush rule itself is stated in the interface specification, section
5.2.

The drain writes each descriptor with the DRAM start address and the length
that it actually used. It takes a segment from the boundary queue in a cycle
in which its read pointer stands at the segment's end, and writes the two
descriptor words in that cycle and the next. A segment with no stored row ends
at the end pointer of the segment before it, so the drain reads no further row
until the last segment that ends at its read pointer has been taken. The descriptor macro gives the drain priority, and a
register-bus read waits while the drain writes.

5 Sizes and margins
===================

The timing figures below are read from the kit's Liberty models, at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -55 C for the SRAM,
-40 C for the standard cells). They are estimates until signoff measures them
with extracted parasitics.

5.1 SRAM read budget
--------------------

The slow Liberty model of the 512x64 macro gives a clock-to-DOUT delay of
6.42 ns at 0.8 fF of DOUT load to 6.56 ns at its maximum load of 64 fF, at a
clock slew of 8 ps. At a clock slew of 0.1 ns the figures are 6.45 to 6.59 ns.
The RM_IHPSG13_1P_512x64_c2_bm_bist datasheet quotes 6.48 ns at its worst-case
corner. Read data must therefore be captured in
the lane channel, next to the DOUT pins, after only the group mux, whose
select comes from a register. The DOUT pins of both groups face each other
across the 80 um channel, so each DOUT net carries about 15 fF. At about
0.17 fF/um, a wire of 350 um would reach the pin's 64 fF limit. The budget is
listed below.

=================================================== ==========
Item (slow corner)                                  ns
=================================================== ==========
Clock period                                        8.333
Macro access, 0.1 ns clock slew, 64 fF              6.59
5% late derate on the access                        0.33
sg13g2_mux2_1, A to X, 0.11 ns slew, 5 fF, derated  0.22
Capture flop setup (sg13g2_sdfrbpq_1)               0.33
Setup uncertainty                                   0.25
OCV on the non-common clock branches                0.08
Slack without the macro clock advance               0.53
Macro clock advance after derates                   0.44
Slack with the advance                              0.97
=================================================== ==========

The capture register feeds the gearbox in the next cycle. Macro inputs (DIN,
ADDR, MEN, WEN, REN) come straight from registers in the same channel.

5.2 SRAM input hold budget
--------------------------

The macro needs a long hold time on its inputs. The Liberty hold constraints
(rising data, 8 ps slew on clock and data) are listed below.

============= ========= =========
Pin           Slow      Fast
============= ========= =========
A_DIN, A_BM   1.05 ns   0.41 ns
A_ADDR        0.85 ns   0.34 ns
A_MEN, A_WEN  0.38 ns   0.18 ns
A_REN         0.41 ns   0.19 ns
============= ========= =========

The hold constraint grows with the clock slew at the macro (A_DIN 1.08 ns at
0.1 ns) and falls with a slower data edge (A_DIN 0.91 ns at 0.19 ns data slew
and 0.1 ns clock slew). The table uses the sharp-edge values.

The macro clock advance of 0.5 ns is worth about 0.44 ns after the 5% OCV
derates, because the lane registers' own clock branch (about 0.8 ns after the
common point) is derated early and the macro branch late. At the fast corner
the same buffers give about 0.20 ns. One ``sg13g2_dlygate4sd3_1`` on each DIN
and ADDR net closes the hold. Its delay at 0.1 ns input slew and 23 fF load is
0.71 ns slow and 0.32 ns fast. The register's clock-to-Q is 0.34 ns slow and
0.16 ns fast into the delay cell, and 0.43 ns and 0.20 ns into the DIN net
without it. The budget is listed below, with early derates applied to the data
path.

================================================ ======== ======== ======== ========
Item                                             DIN      ADDR     DIN      ADDR
                                                 slow     slow     fast     fast
================================================ ======== ======== ======== ========
Hold constraint plus 0.05 ns uncertainty         1.10     0.90     0.46     0.39
Clock-to-Q into the DIN net, no delay cell       0.41     0.41     0.19     0.19
Macro clock advance                              0.44     0.44     0.20     0.20
Slack without a delay cell                       -0.25    -0.05    -0.07    0.00
Clock-to-Q into the delay cell                   0.32     0.32     0.15     0.15
sg13g2_dlygate4sd3_1                             0.67     0.67     0.31     0.31
Slack with a delay cell                          0.33     0.53     0.20     0.27
================================================ ======== ======== ======== ========

The write data register drives both DIN pins of its pair, so a lane has 64 DIN
nets. Each macro has its own address register, because the two groups are
addressed independently in one cycle. The delay cells are 6 x 64 DIN nets and
12 x 9 ADDR nets, 492 cells and 8,030 um2, inside the budget of 560 cells
(9,200 um2) in the channels. MEN, WEN and REN meet hold with the advance alone
(at least 0.39 ns of slack slow and 0.15 ns fast). The DIN setup constraint is
negative (about -0.8 ns), so the delay cell costs no write margin. The
achieved advance and the hold slack at the macro pins are measured by the
project's own script at every corner.

5.3 Stop latency and STOP_LEVEL
-------------------------------

``acq_stop`` rises at the pin at most 4 cycles after the edge that accepts
the row leaving STOP_LEVEL free rows (edge E0). The free count counts a row as
taken from the edge that accepts it, and uses a read pointer that is one or
two cycles old, so stop errs early. In the RTL the used count is registered
at E1 and the stop register at E2, so ``acq_stop`` is at the pin two edges
after E0, two edges inside the limit. The bench run burst (commit 4b92a1a)
first sampled ``acq_stop`` high at the third edge after E0, which is the value
driven from E2. The rows that can still arrive after E0 are counted below at
the limit of four cycles.

=================================================================== ======
Rows after E0                                                       Rows
=================================================================== ======
Words accepted before the front end can see stop (edges E1 to E4)   4
Word presented while the front end registers ``acq_stop`` (E5)      1
Skid words the front end may deliver after it sees stop             4
Total                                                               9
=================================================================== ======

STOP_LEVEL must be at least 9 for a front end that registers ``acq_stop``
before acting on it, and at least 8 for one that acts on it in the same cycle.
The reset value of 16 leaves at least 7 free rows when the last skid word is
written. Tier one then never fills while the front end obeys stop, and no row
is dropped. With the two edges of the RTL the total is 7, and the reset value
leaves at least 9 free rows. A smaller programmed value can drop rows, which
are counted.

The stop threshold of 1,024 - STOP_LEVEL used rows never falls below the 43
rows of a block, because the drain starts a block only once tier one holds all
of its rows. A STOP_LEVEL of 982 to 1,023 therefore acts as 981.

5.4 Drain credit loop and STAGE_DEPTH
-------------------------------------

The drain may push a beat only when the write staging FIFO has room for it.
Room is committed at the read decision (the commit point), which checks for
room in the FIFO, with one credit per beat and three credits per two rows.
The loop *L* is counted in clk_core edges from the edge at which the commit
point takes a credit to the first edge at which that same credit can be taken
again, with the scheduler popping in the first cycle in which the beat is
visible. Each register between the commit point and the FIFO, the FIFO's
count, the pop and the path back to the commit point adds one edge.

With *D* = STAGE_DEPTH credits circulating, the drain sustains *D* / *L* beat
per cycle when *D* < *L*. During a full-rate burst, four reads produce six
beats in four cycles while the scheduler pops four, so two beats of swing must
fit as well. Credits returned ahead for pops that the scheduler has committed
to during a block shorten the loop by *K* cycles. One beat per cycle through a
burst then needs

   *D* >= *L* + 2 - *K*.

If this is not met, a read window is missed, the drain falls to the next even
pattern of six beats in eight cycles (0.75 beat per cycle), and the scheduler
sees gaps inside a block. The steps of the loop in the RTL are listed below.

============================================================ ======================
Step of the loop                                             Edges (from the RTL)
============================================================ ======================
Read decision to lane address register                       1
Lane address register to capture register (macro access)     2
Capture register to gearbox register (none in the RTL)       0
Capture register to FIFO entry (count updated)               1
FIFO entry to earliest pop                                   1
Pop to credit seen at the read decision                      1
Loop *L*                                                     6
Credits returned ahead *K*                                   4
Required STAGE_DEPTH (*L* + 2 - *K*)                         4
Chosen STAGE_DEPTH                                           6
============================================================ ======================

Once a block's first beat has been popped, the drain counts the block's
remaining pops as room, up to four and one cycle late, which gives *K* = 4.
The condition then holds at every depth from 4 to 8.

The binding case is the first pop of a block, which the drain cannot see
coming. The scheduler starts a block only with the FIFO full (section 4.3),
and from its first pop one beat leaves per cycle. A beat whose read is
decided when that pop is seen lands 6 to 7 edges later, so ten beats must be
ready when the block starts. The FIFO holds *D* of them, and the drain parks
the other 10 - *D* in its own registers while the FIFO is full (four at depth
6). The storage of the loop is thus about ten beats at any depth, and the
size of section 6 moves little with STAGE_DEPTH.

At partial acquisition rates of 50 to 70% the pattern of write groups can
leave the drain about 0.75 beat per cycle. A block's WRITEs then pause,
because each WRITE waits for its staged beat, and the data stay correct. Such
pauses occur in the bench runs readback, resets, registers and random
(commit 4b92a1a). Full-rate bursts have none, as the figure
``burst_beats_per_cycle`` of section 5.6 shows.

Review finding DR-1 counted about seven edges with the commit point at the
read decision. The RTL has no gearbox register between the capture register
and the FIFO, so its loop is six edges, and the credits returned ahead cover
the two beats of burst swing.

5.5 DDR3 timing parameters
--------------------------

The DRAM is two x16 DDR3 devices of 2 Gb with eight banks, 14 row bits and 10
column bits, so a row is 4 KB wide across the 32-bit channel. They run at
960 MT/s (tCK = 2.083 ns), which lies in the DDR3-1066 speed bin at CL 7 and
CWL 6 (DDR3-1066F, 7-7-7, tCK from 1.875 ns to below 2.5 ns). The figures come
from the JEDEC DDR3 SDRAM Standard (JESD79-3F), section 13 (speed bins, refresh
parameters by device density, and timing parameters by speed bin for a 2 KB
page), and the command spacings from section 4 (READ, WRITE and Refresh
command descriptions). WL = CWL = 6, RL = CL = 7 and every burst is BL8.

Each parameter is first converted to DRAM clocks (nCK, rounded up). One
clk_core cycle is four DRAM clocks, a row command sits on phase 0 and a column
command on phase 2. A command in cycle *a* at phase *p* therefore lies at
DRAM clock 4\ *a* + *p*. The field value is the smallest cycle distance *n*
that keeps the DRAM clock distance at or above nCK. The conversion gives the
reset values of DRAM_TIMING0 and DRAM_TIMING1 in the interface specification,
section 4.1.

====== ============================ ===== =============== ================= =======
Field  Standard value               nCK   Phases          Condition         Cycles
====== ============================ ===== =============== ================= =======
tRCD   13.125 ns                    7     ACT 0, col. 2   4n + 2 >= 7       2
tRP    13.125 ns                    7     PRE 0, ACT 0    4n >= 7           2
tRAS   37.5 ns                      18    ACT 0, PRE 0    4n >= 18          5
tRC    50.625 ns                    25    ACT 0, ACT 0    4n >= 25          7
tRRD   max(4 nCK, 10 ns)            5     ACT 0, ACT 0    4n >= 5           2
tFAW   50 ns                        24    ACT 0, ACT 0    4n >= 24          6
tWR    WL + 4 + 15 ns               18    WRITE 2, PRE 0  4n - 2 >= 18      5
tWTR   WL + 4 + max(4 nCK, 7.5 ns)  14    WRITE 2, READ 2 4n >= 14          4
tRTP   max(4 nCK, 7.5 ns)           4     READ 2, PRE 0   4n - 2 >= 4       2
tRTW   RL + 4 + 2 - WL              7     READ 2, WRITE 2 4n >= 7           2
tRFC   160 ns (2 Gb)                77    REF 0, any 0    4n >= 77          20
tREFI  7.8 us (Tcase up to 85 C)    3,744 REF 0, REF 0    average interval  936
====== ============================ ===== =============== ================= =======

tWR and tWTR are counted by the standard from the end of the write burst, so
the command spacing adds WL and the four clocks of the burst. The row of tRTW
is the standard's READ-to-WRITE spacing for BL8. tCCD is 4 nCK, one cycle, so
column commands of consecutive cycles give back-to-back bursts. With tRRD at
2 cycles, five ACTs span at least 8 cycles, so tFAW never binds at the reset
values. tRAS, tWR and tRTP apply to PREA for every bank, as they do to PRE.

For a DRAM case temperature above 85 C the standard halves the refresh
interval. tREFI must then be programmed to 468, and the longest core reset of
section 5.7 halves too.

5.6 Write efficiency
--------------------

Sustained writes with refresh and no readback reach the DRAM peak of one
WRITE per cycle, except around refresh and at block boundaries. Consecutive
blocks fill a row and then move to the next bank, and the next bank's ACT goes
on the row-command slot during the current block, so bank changes cost no
cycle. A refresh costs the cycles listed below, counted from the last WRITE
before it.

================================================ =========
Step                                             Cycle
================================================ =========
Last WRITE of the block in progress              0
PREA, after tWR                                  5
REF, after tRP                                   7
ACT of the next block, after tRFC                27
First WRITE, after tRCD                          29
================================================ =========

A refresh leaves 28 cycles without a WRITE in every 936, so refresh alone caps
the write efficiency at 908 / 936 = 97.0%. The estimate assumes that no ACT is
issued while a refresh request waits, since it would hold back the PREA by
tRAS.

The other losses depend on the RTL. A gap of *g* cycles between the last WRITE
of one full block and the first WRITE of the next, and a drain rate of *r*
beats per cycle (section 5.4), give

   efficiency = 97.0% x 64 / (64 + *g*) x min(1, *r*).

The block-start rule of section 4.3 allows no WRITE in the two cycles before
a block's first WRITE, so *g* is at least 2. The figures are listed below,
with the measured ones from the bench run workload (commit 4b92a1a).

======================================== ====================== =====================
Quantity                                 Value                  Floor
======================================== ====================== =====================
Refresh factor                           97.0%
Block-boundary gap *g*                   2 (block-start rule)   at most 9 for 85%,
                                                                13 for 80% (*r* = 1)
Drain rate *r* in a full-rate burst      1.000                  at least 0.876 for
(``burst_beats_per_cycle``)                                     85%, 0.825 for 80%
                                                                (*g* = 0)
Ingress rate                             1.000                  1.0
(``ingress_rows_per_cycle``)
Expected efficiency                      94.1%                  85% (80% at
                                                                STAGE_DEPTH 4)
Measured ``dram_write_efficiency_pct``   91.6%                  85%
======================================== ====================== =====================

The floor is 85% of peak at STAGE_DEPTH 5 to 8 and 80% at STAGE_DEPTH 4. The
measurement lies 6.6 points above the floor and 2.5 points below the
estimate, and the run does not break that difference down by cause. Review
finding DR-1's loop of seven cycles at depth 6, without credits returned
ahead, would have given *r* = 0.86 and 83%, below the floor.

5.7 Longest core reset
----------------------

No REFRESH is issued while the core is in reset. The standard allows at most
eight postponed REFRESH commands, so the interval between two REFRESH
commands must not exceed 9 x tREFI = 8,424 cycles (70.2 us). The interval that
spans a core reset is made up as listed below.

============================================================ ======================
Part of the interval                                         Cycles
============================================================ ======================
Last REF to the pin falling, at most the bound of the        936 + 89
interface specification, section 3.2
Core reset, pin low                                          *T*
Pin rising to the core leaving reset, with the sampling      4 + 1
uncertainty of the pin
Release to the first REF (counters at their programmed       24
values with tRFC the longest, PREA, tRP)
============================================================ ======================

The sum must not exceed 8,424 cycles, so *T* <= 7,370 cycles (61.4 us). The
specified maximum of 60 us (7,200 cycles) leaves 1.4 us of margin, and 1.3 us
if segments without a stored row end inside the last block (section 4.3).
The limit assumes that ``dfi_init_complete`` stays 1 through the core reset,
since the PHY is not reset with the block.

After release the eight REFRESH commands tRFC apart make up the refreshes
missed during the reset, which are at most eight for a reset within the
limit. No refresh is then left postponed, and a later core reset has the same
limit of 60 us.

5.8 Clock distribution
----------------------

The sink map of the placed design (commit of this section, before the tree)
gives 9,849 clk_core registers, 7,562 of them behind 44 clock gates, 203
clk_reg registers and 13 SRAM clock pins. The sizes of the distribution
follow from it as listed below.

=============================================== =====================================
Item                                            Value
=============================================== =====================================
West strip, register extent north to south      1,400 um, 3 bands of at most 500 um
East strip, register extent                     1,250 um, 3 bands
North strip, register extent west to east       2,290 um, 5 bands, one of 5 registers
                                                joined to its neighbour, so 4 taps
Lane channels                                   6 taps, one at each channel's centre
Taps                                            16
Clock gates after cloning by tap                112 (68 clones)
Loads of the centre net                         6 branch buffers
Loads of a branch net                           2 to 4 taps, and the SRAM
                                                buffers (4 on a channel row, 1
                                                on the north branch)
Loads of a tap net                              1 register driver, 1 to 3 gate
                                                drivers
Centre net wire, to the farthest branch         about 1.5 mm, 0.26 pF at 0.17 fF/um
=============================================== =====================================

Every distribution net has at most 8 loads, the kit's fanout limit. The
centre net carries about 4.6 mm of wire in all, 0.8 pF on Metal4, a sixth
of the 4.8 pF that an ``sg13g2_buf_16`` may drive, so its slew stays low
over the die. The path from the pin to a register passes 4 distribution
buffers, a driver, and for gated registers the gate, then 1 to 3 levels of
the tree below. Each stage takes 0.15 to 0.25 ns at the slow corner, so the
registers arrive 1.0 to 2.3 ns after the pin before matching, and the
matching brings every group to the latest tap at about 2.2 ns, under the
2.5 ns target.

The delay cells of the matching add 0.65, 0.36, 0.25 and 0.12 ns
(``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` and ``sg13g2_buf_2``) into a
light load at the slow corner. In place, ahead of a buffer larger than
themselves, they add more, so each round chooses the largest cell that
overshoots the remaining need by at most 0.03 ns and the rounds close in
from below. A group is left once less than 0.09 ns separates it from its
target.

In the repair stage the trims are timed where they stand. An
``sg13g2_buf_1`` ahead of a tap's ``sg13g2_buf_16`` adds about 0.18 ns and
an ``sg13g2_buf_2`` about 0.14 ns, against their table figures of 0.08 and
0.12 ns. A tap or group is left when no step gains 0.01 ns on its need, so
the groups end within about 0.05 ns of the target. The spread that remains
is that band and the spread inside the groups, which reaches 0.15 ns in
the north readback groups, where a few builder branches arrive early.

An SRAM buffer on its tap's input arrives more than 1 ns ahead of the
register mean, since the registers lie behind the tap's delay cells, the
tap, a driver, a gate and 1 to 3 levels of the tree. Delay cells ahead of
the buffer take it to 0.5 ns ahead, the middle of the 0.4 to 0.6 ns band.
A delay cell at a tap's input then moves the tap's registers and not its
SRAMs.

6 Size
======

The size is planned at 31,000 cells with about 8,400 flops. The first
synthesis (Yosys, hierarchy kept, slow library, no scan) at STAGE_DEPTH 6 of
commit bfd6fd4 gives the counts per unit listed below.

======================== =============== ============= ========= =========
Unit                     Instance        Planned flops Flops     Cells
======================== =============== ============= ========= =========
acq_ingress              u_ingress       1,000         1,457     2,197
tier1_ctrl               u_tier1_ctrl    50            22        49
tier1_lane (x6)          u_lane          900           924       1,344
drain                    u_drain         700           2,271     7,597
write staging            u_write_stage   1,734         1,751     2,955
dram_sched               u_sched         1,500         1,042     4,494
readback, read staging   u_readback      1,736         1,986     4,205
desc_store               u_desc          150           142       282
core_regs                u_core_regs     200           260       446
reg_file                 u_regs          400           201       819
Reset synchronizers,                                   6         10
glue
Total                                    8,370         10,062    24,398
======================== =============== ============= ========= =========

The drain exceeds its plan most, because it holds the beats that it parks
while the FIFO is full (section 5.4) next to its gearbox and block forming.

The trial syntheses at the other depths are listed below.

=========== ============ ========= ========== ==============
STAGE_DEPTH Total cells  drain     readback   write staging
=========== ============ ========= ========== ==============
4           24,041       8,904     3,440      2,076
6           24,398       7,597     4,205      2,955
8           25,364       6,853     5,005      3,840
=========== ============ ========= ========== ==============

Each step of STAGE_DEPTH adds a write and a read staging entry, about 800
cells, but the drain parks one beat fewer (10 - STAGE_DEPTH), so the total
moves by only 180 to 480 cells a step.

The placed and routed cell counts by kind are listed below, from
``scripts/target_report.tcl`` (fill excluded). Registers without a reset
tie their RESET_B pin high, so most tie cells serve them, at most 8 pins a
cell. Repair counts the buffers of placement and routing repair, and clock
counts the tree's buffers and delay buffers, the macro clock buffers, taps
and delay cells, and the clk_reg root delay cells.

======================== ============ ============ ============
Kind                     Placed       Routed       ECO revision
======================== ============ ============ ============
logic                    14,410       14,444       14,365
flops                    10,052       10,052       10,052
clock gates              44           112          112
clock tree               0            2,884        2,884
reset trees              328          328          328
hold delay cells         0            1,092        1,092
repair buffers           5,045        5,188        5,216
port buffers             1,271        1,271        1,271
tie cells                1,801        1,802        1,802
spares and their ties    129          129          129
antenna diodes           0            2,327        2,327
Total                    33,080       39,629       39,578
======================== ============ ============ ============

The figures are those of release 1.1, the ``make signoff`` build of commit
270f901: its placement, its final database before fill, and the ECO
revision's final database on the same base. The clock gates include the 68
clones of the distribution (section 2.1). The ECO's two new flops are
spares, which stay counted with the spares.
The planned 31,000 cells compare with the logic, flops, clock gates and ties, about
26,300 placed; the rest is added by placement, the trees and repair.

STAGE_DEPTH is set to 6, the planned value. Depth 4 would come nearest to
31,000 cells, by about 350 placed cells (1%), but the locked efficiency goal
is 85% at every depth, and at depth 4 the drain's loop has no slack (*L* + 2
- *K* = 4). A stress run of the drain at depth 4 showed one underrun. Depth 6
leaves two entries of slack in the loop and meets the workload goals
(section 5.6).

7 ECO revision
==============

7.1 Change
----------

The ECO revision writes the tail of every segment at its end-of-segment
marker, as the interface specification, section 7, states. The frozen RTL and
testbench stay as they are. The change is a patch to the drain's read-start
term (section 4.2), whose cells lie at the east side of the array beside the
spare cells (section 3.3). The base revision's short-block logic is reused
for it. Its end row is taken from the head of the boundary queue instead of
the flush's target, so every ended segment gets a short block. A flush then
finds its target written by these short blocks, and its completion rule is
unchanged.

When a full block ends inside the last row of a segment, the units of that
row beyond the 2 KB boundary stay in the gearbox and go out alone as a short
block without rows. The segment is taken from the queue in the cycle after
its last read, but the short-block values registered in that cycle still
describe its end, and the short block is committed in the next cycle. Nothing
can hold that commit back, because the full block's command has been accepted
before its last rows could be read, and the block queue holds no other
unpopped block.

A full block must never run past a segment end. The short-block values are
registered for timing and describe the previous cycle, so within reach of a
segment end the full block waits until they have settled. Two registers are
added for this, as listed below.

=========== ========================================== ==========================================
Register    Set when                                   Effect
=========== ========================================== ==========================================
near_q      the head of the boundary queue ends within a full block waits for settled short-block
            64 rows of the read pointer, or a marker   values that place the segment end beyond it
            enters the queue
steady_q    no segment was taken and no marker entered the settled values belong to the present
            the queue in the previous cycle            head of the queue
=========== ========================================== ==========================================

A segment end lies inside the next block when fewer rows than the block needs
(42 or 43) remain before it. The read pointer moves by at most one row a
cycle, so a window of 44 rows would cover the cycle that near_q lags. The
window of 64 rows needs only the top five bits of the difference. Far from a
segment end, blocks start exactly as in the base revision, and next to one a
full block waits one or two cycles.

7.2 Size and timing
-------------------

The synthesis of section 6 (flow script, slow library, hierarchy kept) of
both revisions at commit b7d275a gives the counts listed below.

======================== ============= ============ ===========
Quantity                 Base revision ECO revision Difference
======================== ============= ============ ===========
drain module, cells      2,320         2,399        +79
drain module, flops      395           397          +2
drain unit, cells        7,574         7,653        +79
Total cells              24,386        24,465       +79
======================== ============= ============ ===========

The change stays inside the requirements' budget of 150 gates and about 7
flops. Note that a new synthesis restructures the drain module's logic (its
area grows by 562 um2 of 39,718 um2), so the ECO on the routed database grafts
the change instead of taking the new netlist.

The commit decision gains two gate levels behind registers only. The new
registers and short_fits_q are reached from the boundary queue's read pointer
through its head multiplexer, like the existing path from that pointer to
rows_left_q. In the synthesized netlist, without buffers or wires, their
worst slack is -3.6 to -5.6 ns, against -6.1 ns for rows_left_q (-7.8 ns in
the base revision), so the ECO adds no deeper path. These figures come from
OpenSTA on the unbuffered netlist and only compare depths. On the routed
database of commit 385ba0f the graft's worst path, from the boundary
queue's read pointer to short_beats_q[6], has +0.173 ns of setup slack at
the slow corner, and the whole block +0.016 ns (runs/eco.rst).

7.3 Descriptor latency
----------------------

The interface specification, section 7.1, gives 9 cycles as the earliest
descriptor after a segment's last word. The steps are listed below in
clk_core edges after the edge *P* that accepts the word.

======== ===================================================================
Edge     Step
======== ===================================================================
*P* + 1  Segment end registered in acq_ingress, row announced to tier1_ctrl
*P* + 2  Head of the boundary queue valid, row counted as written
*P* + 3  Short-block values registered
*P* + 4  Short block committed
*P* + 5  Last row read, read pointer at the segment end
*P* + 6  Descriptor word 0 written
*P* + 7  Descriptor word 1 written, descriptor done
*P* + 8  acq_ingress registers descriptor done
*P* + 9  Pending descriptor count decremented
======== ===================================================================

7.4 Verification
----------------

The testbench and reference model change by a patch of their own, and the
twelve runs stay the same. The model accepts a block write up to the end of any segment that has ended,
checks that every segment after an ended one starts on a 2 KB boundary, and
takes the latency above as its lower bound on pending descriptors. The
register run expects the descriptors of eight one-row segments without a
flush. The review run adds the directed cases listed below, each checked
without a flush for the rows in DRAM, DESC_COUNT, the descriptor, COMMITTED
and WRITE_ADDR, and the start of the next segment.

=========================================== ====================================================
Case                                        Stimulus
=========================================== ====================================================
Segment ending exactly on 64 bytes          4, 20 and 40 rows
Segment ending exactly on 2 KB              128 and 256 rows
Last row at or across a block boundary      41 to 44, 85 to 87 and 171 rows
Marker with a flush                         CMD.flush written 0 to 30 cycles into a segment of
                                            24 rows, in steps of 2
Marker with write staging full              segments of 60, 5 and 20 rows, of 128, 10 and 60,
                                            of 43, 10 and 60, and of 86, 4 and 50, recorded
                                            while the PHY trains after a core reset, so each
                                            block starts with the next segments in tier one
Each reset near a marker                    core, register and both resets, started 0 to 15
                                            cycles after the sixteenth word of a segment of 20
                                            rows, then a segment of 5 rows
=========================================== ====================================================

The workload run gives the same figures in both revisions, because its one
segment never ends during the measurement.

8 Speed grade 133 MHz
=====================

``rmc_top_133`` is the same block run from the 1066 MS/s sample clock divided
by 8, with the DDR3 channel at 1066 MT/s through the same PHY at 4:1. Its RTL,
testbench, outline, keep-out, pins, memories, macro placement and power grid
are those of ``rmc_top``, cycle for cycle and shape for shape, so that the
chip's floorplan, power feed and routing take either grade. Only the clock
periods differ. The DRAM timing registers keep their reset values, and the
boot rule and the DDR3-1066 values of the interface specification (sections
2.2 and 4.1) apply.

8.1 Clocks and budgets
----------------------

The grade's clocks are listed below. The uncertainties, the derates and the
shift clock are those of section 2.

============ ============ ============ ===========================================
Clock        rmc_top      rmc_top_133  Note
============ ============ ============ ===========================================
clk_core     8.333 ns     7.5 ns       sample clock divided by 8
clk_reg      16.666 ns    15.0 ns      clk_core divided by 2, edges aligned
shift        40 ns        40 ns        both clock pins, tester clock
============ ============ ============ ===========================================

The port budgets are external delays in ns. The parts outside the block are
the same in both grades, so the budgets keep their values, and the time left
inside the block shrinks by 0.833 ns on every clk_core interface, as listed
below.

============== ============== ======================== ========================
Interface      External delay Inside, rmc_top          Inside, rmc_top_133
============== ============== ======================== ========================
Acquisition    3.75 ns        4.583 ns                 3.75 ns
DRAM PHY       4.2 ns         4.133 ns                 3.3 ns
Host link      4.5 ns         3.833 ns                 3.0 ns
AXI4-Lite      6.7 ns         9.966 ns                 8.3 ns
============== ============== ======================== ========================

The SRAM read budget of section 5.1 loses the same 0.833 ns. Without the
macro clock advance its slack is -0.30 ns, and with the advance of 0.44 ns
after derates it is +0.14 ns. In this grade the advance of 0.4 to 0.6 ns
(section 2.1) is therefore needed to meet the read path, and is no longer
margin alone. The hold budget of section 5.2 does not depend on the period.

8.2 Paths of release 1.1 at 7.5 ns
----------------------------------

The final database of release 1.1 was timed with the grade's constraints by
the sign-off timing check (extracted wires, slow corner). The shift mode and
every hold check pass unchanged. In the functional mode 120 of 21,177
endpoints miss, by 21.35 ns in all, with a worst slack of -0.582 ns. The
failing endpoints fall into the classes below, with the mean logic depth of
their worst paths and the share of wire delay in them.

=========================================== ===== ======== ======== ===== =====
Class (start to end)                        Ends  WNS (ns) TNS (ns) Depth Wire
=========================================== ===== ======== ======== ===== =====
Gearbox to write staging data               89    -0.582   -16.70   15    3%
Gearbox to its own entries and gate enables 10    -0.463   -2.68    12    8%
``dfi_rddata_valid`` to read staging gates  10    -0.308   -1.73    7     3%
Host request inputs to readback registers   8     -0.042   -0.17    7     2%
Scheduler pick, to the credit count         3     -0.042   -0.08    21    1%
=========================================== ===== ======== ======== ===== =====

Every other path class passes at 7.5 ns. The worst slacks by interface are
+1.03 ns from the acquisition inputs, +1.35 ns to ``acq_stop``, +1.96 ns to
the DFI and host outputs, +3.46 ns from the AXI inputs, and +0.27 ns at the
SRAM read capture registers. The worst path through the scheduler pick
(``row_pick`` and ``col_pick``) starts at the gearbox's count of beats left
and ends at the scheduler's credit count, at -0.042 ns. The pick's paths to
the column command and bank-state registers have +0.19 ns and more. The
project's target report reads the flow's own extraction, which is slower on
this path, and gives it -0.217 ns (+0.616 ns at 8.333 ns, the integration
notes' figure). The grade is judged by the sign-off figure, and the target
report's figure is listed beside it.

The gearbox lies at y = 1,480 um in the east strip and the write staging
entries at y = 400 to 540 um. Their data path crosses about 1,000 um through
eight ``sg13g2_buf_1`` repeaters that ``repair_design`` put in at placement,
at 0.35 to 0.45 ns each, and ends in an ``sg13g2_o21ai_1`` that drives 69 fF
at 1.06 ns of slew. At 8.333 ns these paths had slack, so timing repair left
them as built. The enable of the read staging gates comes from
``dfi_rddata_valid`` 800 um away, and a gate's clock arrives ahead of its
registers, so these paths have less than the 3.3 ns that the DFI budget leaves.
In every class the delay is in weak drivers and repeaters, not in wire or in
logic that the period cannot hold.

8.3 Plan
--------

The grade is built by the scripts of ``rmc_top`` with the grade's periods
(``make GRADE=133``), in ``build/rmc_top_133``. Placement, the clock tree,
routing and every repair stage time the design at 7.5 ns, so the paths above
are sized and buffered for the period that they must meet. ABC is given the
7.5 ns period too, but its delay mapping gives a netlist identical to that of
8.333 ns, so synthesis fixes none of the classes. The plan for each class is
listed below, with the step that follows if a class still misses at global
route by more than 5% of the period (0.375 ns), or after the routed repair
stages.

=========================================== ========================= ==================================
Class                                       First step                Next step
=========================================== ========================= ==================================
Gearbox to write staging data               Placement and setup       The write staging FIFO's region
                                            repair at 7.5 ns, which   moves toward the gearbox, for
                                            size the repeaters and    this grade alone
                                            drivers
Gearbox to its own entries and gate enables Same                      The gearbox's held-beat registers
                                                                      and their gates are placed as one
                                                                      group, for this grade alone
``dfi_rddata_valid`` to read staging gates  Same                      The gate clones of the read
                                                                      staging FIFO are placed toward the
                                                                      DFI edge and their enable drivers
                                                                      enlarged, for this grade alone
Host request inputs to readback             Same                      Listed as a miss
Scheduler pick, to the credit count         Same                      Duplicated flag registers, as a
                                                                      patch of this grade alone with its
                                                                      equivalence proof
SRAM read capture                           Macro clock advance of    Listed as a miss
                                            section 5.8, unchanged
=========================================== ========================= ==================================

No RTL change is planned for the grade alone. Its RTL is that of
``rmc_top``, file for file, so it needs no equivalence proof against it. If a
class needs one, the change is a patch that ``make GRADE=133`` applies to a
copy, as the ECO's patches are applied, so that ``rmc_top`` and its ECO
revision keep their RTL. ``make signoff`` then proves the patched RTL
sequentially equivalent to that of ``rmc_top``, and the proof is seen to fail
on a copy with one register added on the read data path. A change that moves
logic across a register is not made.

The die, core and keep-out are the values frozen at RTL freeze (section 3.6),
and the floorplan, the power grid and the pins are made by scripts that do
not read the period. The grade's floorplan and power-grid databases are
therefore byte-identical to those of ``rmc_top``, which ``cmp`` shows. The
sign-off configuration holds the pins, the pin order and the outline to
``rmc_top``'s final database, and ``make signoff`` compares the feed points
that ``scripts/feed_points.py`` finds on the TopMetal1 straps of both final
databases. The grade's design file for the sign-off command repeats that of
``rmc_top`` with its own clocks and flow SDC, and ``scripts/grade_design.py``
fails on any other difference. The clock distribution is built by the same
script with the same targets (section 2.1), on the grade's placement.

The block draws the same charge per cycle in both grades, so its current
rises by 8.333 / 7.5, or 11%. Release 1.1 has 0.14% of static drop on VDD
and 0.17% on VSS, so the grade is expected near 0.2% against the 3% limit,
on the same grid.

A flow change that only this grade needs is made behind the grade's make
variable, so that ``rmc_top`` and its ECO revision build as in release 1.1.
The ECO revision is not built on this grade.

8.4 Longest core reset
----------------------

The longest core reset of section 5.7 is 7,370 cycles, 55.3 us at 7.5 ns,
while DRAM_TIMING1 holds its reset tREFI of 936 cycles, and 8,200 cycles
(61.5 us) once the boot rule has written tREFI as 1,040. Section 5.7 counts
the bound in cycles of the programmed tREFI. The part itself allows
9 x 7.8 us, or 70.2 us, between two REFRESH commands at either rate, so at
the reset values the grade keeps the DRAM contents over a core reset of up
to 62.3 us (70.2 us less 1,054 cycles of 7.5 ns). The interface
specification keeps the stricter bound of section 5.7, a maximum of 60 us
with the boot rule's values.

The testbench's review run holds the core reset for 59 us. At 7.5 ns every
run follows the boot rule, so the core runs with tREFI at 1,040 cycles. The
DDR3 checker takes each JEDEC minimum and tREFI from the part's values in ns
and converts them to DRAM clocks of the run, rounding a minimum up and tREFI
down. The derived values are listed below. The run's period of 8.333 ns is
the 120 MHz period given to 1 ps, and a plain round-up would then add one
clock to tRAS and tFAW (18.0007 and 24.001 nCK), so the checker ignores the
last 1% of a clock. At 7.5 ns this changes no value, and every value is the
standard's plain round-up.

====== ============== =============== ===============
Value  Part           960 MT/s (nCK)  1066 MT/s (nCK)
====== ============== =============== ===============
tRCD   13.125 ns      7               7
tRP    13.125 ns      7               7
tRAS   37.5 ns        18              20
tRC    50.625 ns      25              27
tRRD   10 ns, 4 nCK   5               6
tFAW   50 ns          24              27
tWR    15 ns          8               8
tWTR   7.5 ns, 4 nCK  4               4
tRTP   7.5 ns, 4 nCK  4               4
tRFC   160 ns         77              86
tREFI  7.8 us         3,744           4,160
====== ============== =============== ===============

The checker bounds the gap between two REFRESH commands by 9 x tREFI, which
is 70.2 us at either rate, and counts postponed REFRESH commands in the same
tREFI. The review run passes on the RTL and at the gate level from every
start at 7.5 ns (run signoff_133_release13).

8.5 Outcome
-----------

The first steps of the plan closed every class. With the RTL of release
1.4, which both grades share, the grade built with the unchanged scripts at
7.5 ns has +0.220 ns of setup slack at the slow corner and +0.058 ns of hold
at the fast corner in sign-off, and +0.435 ns on the scheduler pick in the
target report, so no next step of section 8.3 was taken. The records are in
the run records of the project (twelfth and fifteenth passes).

9 Model checking
================

The scheduler's ordering, hold and bank-state rules were model-checked in
Murphi before its RTL was written. The record of that work follows in full as
an appendix with its own section numbers. Its rules for the specification
(its section 5) are binding on ``dram_sched`` and are reflected in sections
4.3 and 4.4, and each of its counterexamples is a directed test of the
testbench.

.. include:: model_checking.rst
