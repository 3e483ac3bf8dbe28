===================================
Ipiales-RMC interface specification
===================================

1 Overview
==========

Ipiales-RMC records four channels of 12-bit samples into DDR3 memory. Each
core cycle it can accept one 384-bit row from the ADC demultiplexer, buffer it
in tier one (twelve 512x64 SRAMs), regear it into 256-bit beats and write it
as 2 KB blocks through a DFI 4:1 PHY. Segments start at a trigger and have a
programmed length in rows. Each segment gets a descriptor with its DRAM start
address, its length and its trigger time. The host reads recorded data back
over a valid/ready link, and reads descriptors and status over AXI4-Lite.

This document states what is seen at the ports and registers. Every rule here
is binding on the RTL, the reference model and the testbench.

2 Clocks and resets
===================

2.1 Clocks
----------

The block is built in two speed grades from the same RTL, the 120 MHz grade
(``rmc_top``) and the 133 MHz grade (``rmc_top_133``). The two clocks are
listed below with their periods in each grade. Their rising edges are aligned
at the pins, and every path between them is timed as synchronous.

========= ========= ========== ========== ==================================
Clock     Port      120 MHz    133 MHz    Logic
========= ========= ========== ========== ==================================
clk_core  clk_core  8.333 ns   7.5 ns     all units except the register file
clk_reg   clk_reg   16.667 ns  15.0 ns    AXI4-Lite slave and register file
========= ========= ========== ========== ==================================

clk_reg is clk_core divided by two. A clk_reg rising edge always coincides with
a clk_core rising edge. Both clocks must run whenever either reset is asserted.

2.2 Resets
----------

Each domain has its own active-low reset pin. Both assertion and release are
synchronized to the domain's clock. The register domain takes its reset at
the second rising edge of clk_reg after the pin changes. The core domain has
two more stages: at the second clk_core edge after the pin falls the
scheduler stops issuing DRAM commands, and at the fourth edge the core domain
enters reset, so every command issued before has its write data driven. The
core domain leaves reset at the fourth clk_core edge after the pin rises. In
shift mode (``test_mode`` = 1) each pin drives its domain reset directly.

The lengths of each reset are given below, with the minimum in cycles and in
nanoseconds for each grade. The minimum covers the two synchronizer stages of
both domains and the longest pipeline or handshake that the reset must clear.

=========== =================== ========= ========= ===============================
Reset       Minimum low time    120 MHz   133 MHz   Maximum low time
=========== =================== ========= ========= ===============================
rst_core_n  16 clk_core cycles  133.3 ns  120 ns    60 us to keep the DRAM contents
rst_reg_n   8 clk_reg cycles    133.3 ns  120 ns    none
=========== =================== ========= ========= ===============================

While ``rst_core_n`` is low, ``acq_stop`` is 1 from the falling edge of the
pin, asynchronously, until one clk_core cycle after the core domain leaves
reset. Words presented with ``acq_valid`` in that time are not accepted. While
the core domain is in reset:

* ``host_req_ready`` and ``host_rd_valid`` are 0.
* The DFI command outputs are NOP (``dfi_cs_n`` = 4'b1111), ``dfi_wrdata_en``
  and ``dfi_rddata_en`` are 0, and ``dfi_rddata_valid`` is ignored. Commands
  issued before the scheduler stopped are complete DDR3 commands that meet
  every timing parameter.
* The register file keeps working. A descriptor read returns SLVERR with data 0,
  and a flush command is discarded. STATUS.core_ready is 0.

A core reset alone keeps what is in DRAM, provided it lasts no longer than
60 us with tREFI at its reset value in the 120 MHz grade or at 1,040 in the
133 MHz grade (half that with tREFI halved for a DRAM case above 85 C). After
the core domain leaves reset the scheduler waits for ``dfi_init_complete``,
then waits every timing parameter as if each command had just been issued
(with the values taken from DRAM_TIMING0/1 at that time), issues PRECHARGE
ALL and eight REFRESH commands tRFC apart, which make up the refreshes missed
during the reset, and ignores ``dfi_rddata_valid`` for 16 cycles after
release. Only then does it accept queue entries and set
STATUS.core_ready. Tier one, the staging FIFOs, the drain and the command
queue are emptied by the reset. Rows and host requests that were in the block
are lost. The DRAM write address, the committed address and DESC_COUNT return
to 0. The time base restarts.

While ``rst_reg_n`` is low, ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid``, ``axi_rvalid`` and ``irq`` are 0. Every register returns to its
reset value, so CTRL.enable falls and an open segment ends as truncated. The
core domain keeps draining tier one and serving host reads, and keeps the DRAM
timing values that it took when it last left reset.

The core takes DRAM_TIMING0 and DRAM_TIMING1 only while it prepares after a
core reset, until STATUS.core_ready rises. A register reset while
STATUS.core_ready is 1 returns both registers to their reset values but leaves
the values in use unchanged, and the core takes whatever the registers hold at
its next core reset. A register reset while the core prepares can leave the
restart sequence with the reset values.

In the 133 MHz grade the reset values give a tRFC of 150 ns, short of the
160 ns that the DRAM needs (section 4.1.1). After every reset of the register
domain, alone or together with a core reset, the next release of
``rst_core_n`` must wait until both registers have been written with the
values of section 4.1.1 and both write responses have been received. After a
joint reset ``rst_core_n`` therefore stays low until the writes are done. If
it is released earlier, the core issues PRECHARGE ALL, the eight REFRESH
commands and every later REFRESH with the 960 MT/s spacing. A register reset
alone needs no core reset, but a register reset while the core prepares must
be followed by one once the registers are written. When the DRAM contents
must be kept, a core reset that waits for the writes is bound by the 60 us
limit above.

A transfer between the domains (flush request, descriptor read) is cancelled
by a reset of either domain. No cancelled transfer is carried out later, and
no transfer is started that the register bus did not request. A descriptor
read that is pending when the core reset asserts completes with SLVERR. A
flush that the core has already started when the register domain is reset
runs to its end. Its end sets STATUS.flush_done but not IRQ_STATUS bit 1.

3 Ports
=======

Every port belongs to one interface and one clock. The direction is seen from
the block.

3.1 Acquisition (west edge, clk_core)
--------------------------------------

================ ===== ======= ================================================
Port             Dir   Width   Function
================ ===== ======= ================================================
acq_valid        in    1       a word is presented
acq_data         in    384     eight 12-bit samples per channel, four channels
acq_trigger      in    1       with acq_valid: trigger on this word
acq_stop         out   1       the front end must stop within its skid
================ ===== ======= ================================================

Every word presented with ``acq_valid`` = 1 while ``acq_stop`` is not forced
by reset is accepted in that cycle. There is no ready signal. After the front
end sees ``acq_stop`` = 1 it may still deliver up to four words, and these are
accepted too.

Recording is armed while CTRL.enable is 1. An accepted word with
``acq_trigger`` = 1, while armed and outside a segment, starts a segment and
is its first row. The segment holds that row and the following accepted words
until it has SEG_ROWS rows. A segment takes SEG_ROWS as the core holds it when
its trigger is accepted. The ingress re-arms at once, so a trigger in the
next word can start the next segment. A trigger inside a segment is ignored.
Words outside a segment are not recorded. If CTRL.enable falls while a segment
is open, the segment ends with the last row accepted before the clk_core cycle
in which the new value arrives, and its descriptor is marked truncated.

A trigger that finds eight segments whose descriptors are not yet written is
ignored and counted in DROPPED.triggers.

A row of a segment that finds tier one full is dropped and counted in
DROPPED.rows, and the segment's descriptor is marked overflow. Its length
counts only the rows that were stored, which lie contiguous in DRAM.

``acq_stop`` is 1 from at most 4 clk_core cycles after the edge that accepts
the row leaving STOP_LEVEL free rows in tier one (counting rows written and
not yet read by the drain), and 0 again when more than STOP_LEVEL rows are
free. With the reset value of STOP_LEVEL, a front end that obeys stop within
its four-word skid never loses a row. A STOP_LEVEL of 982 to 1,023 acts as
981, so stop never rises before tier one holds the 43 rows of a block, which
the drain needs before it starts one.

The time base is a 48-bit count of clk_core cycles. It is 0 at the first edge
after a core reset at which ``acq_stop`` has been low for one cycle, and
increments at every edge. A segment's timestamp is the time base at the edge
that accepts its trigger word.

3.2 DRAM PHY (east edge, clk_core)
----------------------------------

The block drives a DFI-style 4:1 interface. One clk_core cycle is four DRAM
clock cycles (tCK = 2.083 ns at 960 MT/s in the 120 MHz grade, 1.875 ns at
1066 MT/s in the 133 MHz grade). Bit or field *i* of each command port belongs
to phase *i*, and phase 0 is the first DRAM clock of the cycle.
Row commands (ACT, PRE, PREA, REF) use phase 0 and column commands (READ,
WRITE) use phase 2. Phases 1 and 3 are always NOP.

================== ===== ======= ==============================================
Port               Dir   Width   Function
================== ===== ======= ==============================================
dfi_init_complete  in    1       PHY has initialized and trained the DRAM
dfi_cs_n           out   4       chip select per phase, 1 is NOP
dfi_ras_n          out   4       per phase
dfi_cas_n          out   4       per phase
dfi_we_n           out   4       per phase
dfi_bank           out   12      3 bits per phase
dfi_address        out   56      14 bits per phase; A10 high selects PREA
dfi_wrdata_en      out   1       write data valid in this cycle
dfi_wrdata         out   256     one BL8 burst, DRAM beat 0 in bits 31:0
dfi_wrdata_mask    out   32      1 masks a byte of dfi_wrdata
dfi_rddata_en      out   1       read data expected for a READ
dfi_rddata         in    256     one BL8 burst
dfi_rddata_valid   in    1       dfi_rddata holds a burst
================== ===== ======= ==============================================

Commands use the DDR3 encoding of {ras_n, cas_n, we_n}: ACT 011, READ 101,
WRITE 100, PRE 010 (PREA with address bit 10 set), REF 001, NOP 111. The
command outputs and the address and bank of phases with ``dfi_cs_n`` = 1 are
0. Every burst is BL8. Column commands carry column address bits 9:0 with bits
2:0 at 0, and address bit 10 at 0 (no auto-precharge).

The data of a WRITE issued in cycle *t* are driven in cycle *t* + 2 with
``dfi_wrdata_en`` = 1. ``dfi_wrdata`` and ``dfi_wrdata_mask`` are undefined
while ``dfi_wrdata_en`` is 0, and can be unknown in simulation until the
first WRITE after power-up. ``dfi_rddata_en`` is 1 in cycle *t* + 2 for a
READ in cycle *t*. The PHY returns read bursts in order with
``dfi_rddata_valid``, at most 16 cycles after the READ.

DRAM addresses are byte addresses of 29 bits. Bits 28:15 select the row,
14:12 the bank and 11:0 the byte within the 4 KB row of the two x16 devices.
A burst covers 32 bytes.

The DDR3 timing parameters, in clk_core cycles, come from the DRAM_TIMING
registers (section 4). The scheduler keeps every one of them for every pair
of commands, counted from the command's cycle. A 2 KB block never crosses a
DRAM row. The refresh timer asks for a REFRESH every tREFI cycles. A request
waits at most for the block write in progress and the precharge of the open
banks, so REFRESH commands come on average every tREFI and never more than
tREFI + 89 cycles apart (derived in the Ipiales-RMC specification, section
4.3). The bound holds with tWR at 5 and tRP at 2, as in the reset values and
in the 133 MHz grade's words (section 4.1), and each cycle by which tWR or tRP
is programmed above these values adds one cycle to it. Segments with no stored
row that end inside the block in progress can add up to 14 cycles more.

Write and read ordering at the DRAM:

* WRITE commands are issued in the order of the drain's blocks and addresses.
* READ commands are issued in the order of the host's beats.
* A READ may be issued ahead of an older WRITE, and a WRITE ahead of an older
  READ. A READ never addresses bytes whose WRITE has not been issued, because
  of the hold rule in 3.3.
* Row commands may be issued for younger queue entries to other banks.

3.3 Host link (north edge, clk_core)
------------------------------------

================ ===== ======= ================================================
Port             Dir   Width   Function
================ ===== ======= ================================================
host_req_valid   in    1       read request
host_req_ready   out   1       request accepted when both are 1
host_req_addr    in    24      first beat: DRAM byte address bits 28:5
host_req_len     in    8       number of beats minus one (1 to 256 beats)
host_rd_valid    out   1       read beat
host_rd_ready    in    1       beat taken when both are 1
host_rd_data     out   256     32 bytes, lowest address in bits 7:0
host_rd_last     out   1       last beat of a request
================ ===== ======= ================================================

A request reads consecutive beats. Beat addresses wrap from 2^24 - 1 to 0.
Beats return in request order and, within a request, in address order. Every
beat returns the DRAM contents at the time of its READ command.
Once ``host_rd_valid`` is 1, it stays 1 with ``host_rd_data`` and
``host_rd_last`` unchanged until ``host_rd_ready`` is 1. ``host_rd_data`` is
undefined while ``host_rd_valid`` is 0, and can be unknown in simulation until
the first beat after power-up.

A beat that holds a byte of the uncommitted range, from COMMITTED up to but
not including WRITE_ADDR, is held until COMMITTED has passed it. As beat
addresses the range runs from COMMITTED / 32 up to but not including
WRITE_ADDR / 32 rounded up, modulo 2^24, because a row can end 16 bytes into a
beat. All other beats proceed at once, including beats of old data above
WRITE_ADDR and all beats after a core reset, when the range is empty. Held
beats wait outside the command queue and keep every later beat of the host
waiting too. A beat that enters the range after its request was taken, when
the drain reaches it, is held in the queue until COMMITTED has passed it, with
every later beat behind it. One queue entry is always left free for block
writes, so held reads never stop the drain.

A read gives up its DRAM bank to a block while it waits for the host. That
wait starts when the six read staging entries are all taken by beats that
are in flight or not yet taken, and the host leaves a beat on
``host_rd_data`` with ``host_rd_ready`` at 0. It ends once no beat is left in
flight or in the staging behind ``host_rd_data``. A read whose beats are still
on their way from the PHY keeps its bank. A host that keeps ``host_rd_ready``
at 0, or that takes beats at any slower pace, therefore never stops the drain,
and reads still complete while blocks keep coming (specification, section
4.3).

Data still in tier one or in the drain are not in DRAM. They reach DRAM when
the drain completes their 2 KB block, or on a flush (section 5.2).

While the core domain is in reset ``host_req_ready`` and ``host_rd_valid`` are
0, and requests in progress are lost.

3.4 Register bus (south edge, clk_reg)
--------------------------------------

The register bus is an AXI4-Lite slave with 12-bit byte addresses and 32-bit
data. Address bits 1:0 are ignored. ``axi_wstrb`` is honored per byte for RW,
WO and W1C registers, so a bit takes a write only if its byte's strobe is 1.
Responses are OKAY except for a descriptor read while the core is in reset,
which gives SLVERR. Reads of unmapped addresses return 0, and writes to them
or to RO registers are ignored, both with OKAY. The slave takes one write and
one read at a time. ``irq`` is 1 while any bit of IRQ_STATUS and IRQ_ENABLE
are both 1.

Ports: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]`` and ``irq``.

3.5 Test
--------

================ ===== ======= ================================================
Port             Dir   Width   Function
================ ===== ======= ================================================
test_mode        in    1       1 in shift mode: resets from pins, gates open
scan_en          in    1       1 shifts the chains
scan_in          in    16      chain inputs
scan_out         out   16      chain outputs, 0 in the RTL
================ ===== ======= ================================================

Both are 0 in functional operation. ``scan_out`` then shows the last flop
of each chain, and is undefined, since a chain can end on a data register
that has no reset.

4 Registers
===========

The registers are listed below. Reset values hold after ``rst_reg_n``. Bits
outside the listed fields read as 0, and writes to them are ignored.

======= ============== ==== =========================================================== ============
Offset  Name           Type Fields                                                      Reset
======= ============== ==== =========================================================== ============
0x000   ID             RO   31:0 identification                                         0x524D4301
0x004   CTRL           RW   0 enable (recording armed)                                  0x00000000
0x008   CMD            WO   0 flush; writing 1 requests a flush, reads 0                0x00000000
0x00C   STATUS         RO   0 core_ready, 1 flush_busy, 2 flush_done, 3 recording (a    see text
                            segment is open), 4 stop (the free-count stop of 3.1)
0x010   SEG_ROWS       RW   15:0 rows per segment (0 acts as 1)                         0x00000400
0x014   STOP_LEVEL     RW   9:0 free rows at which stop rises (982 to 1,023 act as 981) 0x00000010
0x018   COMMITTED      RO   28:0 DRAM byte address below which every WRITE is issued    0x00000000
0x01C   WRITE_ADDR     RO   28:0 DRAM byte address of the drain's next byte             0x00000000
0x020   DESC_COUNT     RO   15:0 descriptors written since core reset                   0x00000000
0x024   DROPPED        RO   15:0 rows dropped, 31:16 triggers ignored (saturating)      0x00000000
0x028   IRQ_STATUS     W1C  0 descriptor written, 1 flush done, 2 row dropped           0x00000000
0x02C   IRQ_ENABLE     RW   2:0 enables of IRQ_STATUS                                   0x00000000
0x030   DRAM_TIMING0   RW   3:0 tRCD, 7:4 tRP, 11:8 tRAS, 15:12 tRC, 19:16 tRRD,        0x45627522
                            23:20 tFAW, 27:24 tWR, 31:28 tWTR
0x034   DRAM_TIMING1   RW   3:0 tRTP, 7:4 tRTW, 15:8 tRFC, 27:16 tREFI                  0x03A81422
0x800   DESC           RO   descriptor table, 128 entries of 16 bytes                   see 4.2
======= ============== ==== =========================================================== ============

STATUS, COMMITTED, WRITE_ADDR, DESC_COUNT and DROPPED show core state. They
read 0 while the core is in reset, and DROPPED and DESC_COUNT restart at 0
after a core reset. A read returns a value that the core held within the last
four clk_core cycles, except that flush_busy is 1 and flush_done 0 from the
write of CMD.flush.

4.1 DRAM timing
---------------

The DRAM timing fields are in clk_core cycles between the cycles of two
commands. The reset values are those of the 120 MHz grade. They follow the
DDR3-1066 speed bin at tCK = 2.083 ns (CL 7, CWL 6) and the phase rule of
section 3.2, and are derived in the specification. The core takes the
register values only while it prepares after a core reset (section 2.2), and
a value written after STATUS.core_ready has risen takes effect at the next
core reset. The values must be changed only while the core is in reset or
before ``dfi_init_complete``, so that the restart sequence uses one set of
values.

======= ===================================== =======
Field   Between                               Reset
======= ===================================== =======
tRCD    ACT and READ or WRITE, same bank      2
tRP     PRE or PREA and ACT or REF            2
tRAS    ACT and PRE or PREA, same bank        5
tRC     ACT and ACT, same bank                7
tRRD    ACT and ACT, other bank               2
tFAW    ACT and the fourth ACT after it       6
tWR     WRITE and PRE or PREA, same bank      5
tWTR    WRITE and READ                        4
tRTP    READ and PRE or PREA, same bank       2
tRTW    READ and WRITE                        2
tRFC    REF and any command but NOP           20
tREFI   REF and the next REF                  936
======= ===================================== =======

4.1.1 133 MHz grade
~~~~~~~~~~~~~~~~~~~

In the 133 MHz grade the DRAM runs at 1066 MT/s (tCK = 1.875 ns), in the same
DDR3-1066F speed bin at CL 7 and CWL 6. The registers have the same reset
values as in the 120 MHz grade, so software must write the values below before
the core leaves reset (section 2.2). As for the reset values, each parameter
of the JEDEC DDR3 SDRAM Standard (JESD79-3F), section 13, is converted to DRAM
clocks (nCK, rounded up), and the field is the smallest cycle distance that
covers that many DRAM clocks with the phases of section 3.2. The values are
listed below.

======= ======= =============== =======
Field   nCK     133 MHz grade   Reset
======= ======= =============== =======
tRCD    7       2               2
tRP     7       2               2
tRAS    20      5               5
tRC     27      7               7
tRRD    6       2               2
tFAW    27      7               6
tWR     18      5               5
tWTR    14      4               4
tRTP    4       2               2
tRTW    7       2               2
tRFC    86      22              20
tREFI   4,160   1,040           936
======= ======= =============== =======

Only tFAW, tRFC and tREFI differ from the reset values. Of these, only tRFC
breaks the DRAM timing if the reset values are left in place. tFAW never
binds, because with tRRD at 2 cycles five ACTs span at least 8 cycles, and a
tREFI of 936 only refreshes more often than needed. For a DRAM case
temperature above 85 C tREFI is 520. The register words are listed below.

============== =============== ================= ============
Register       133 MHz grade   Case above 85 C   Reset
============== =============== ================= ============
DRAM_TIMING0   0x45727522      0x45727522        0x45627522
DRAM_TIMING1   0x04101622      0x02081622        0x03A81422
============== =============== ================= ============

4.2 Descriptors
---------------

Descriptor *k* (counting from 0 after a core reset) is stored at entry
*k* mod 128. Entry *i* lies at 0x800 + 16 *i*, as two 64-bit words, each read
as two 32-bit halves with the low half first in the address map.

====== ========= ==============================================================
Word   Bits      Field
====== ========= ==============================================================
0      28:0      DRAM byte address of the segment's first byte
0      31:29     0
0      63:32     length in bytes (48 per row stored)
1      47:0      timestamp (section 3.1)
1      48        overflow: rows of the segment were dropped
1      49        truncated: CTRL.enable fell before SEG_ROWS rows
1      63:50     0
====== ========= ==============================================================

A segment with no stored row has length 0 and the address where its first row
would have gone. A descriptor is written once the drain has placed the
segment's last row. DESC_COUNT then increments and IRQ_STATUS bit 0 is set.
Entries not yet written since a core reset read as whatever the macro holds.

5 Behaviour
===========

5.1 Blocks
----------

The drain takes rows from tier one in order and packs them, 48 bytes each,
into a byte stream that is written to consecutive DRAM addresses from 0 after
a core reset. The stream is cut into blocks at each 2 KB boundary. A block is
written once tier one holds all of its rows, so the drain waits for a full
2 KB block. The stream wraps from 2^29 - 1 to 0.

A short block ends a block before its 2 KB boundary. Its length is rounded up
to 64 bytes. Bytes of the last beat beyond the data are masked with
``dfi_wrdata_mask`` and keep their old DRAM contents. When the data ends half
way through a beat, the masked upper half carries the first 16 bytes of the
block's final row, which the gearbox still holds. The next block starts at
the next 2 KB boundary, with the next row.

5.2 Flush
---------

A flush writes every row up to the final row of the newest segment that has
ended when the core sees the request. If rows of that segment's block are
left over, they go out as a short block, and the next row (which begins a
later segment) starts at the next 2 KB boundary. Rows of a segment still open
are not flushed, so a segment always lies contiguous in DRAM. STATUS.flush_busy
is 1 from the write of CMD.flush until every WRITE of the flushed rows has been
issued. STATUS.flush_done then rises and IRQ_STATUS bit 1 is set.
flush_done falls at the next write of 1 to CMD.flush. A flush with nothing to
write completes at once. A flush requested while one is busy starts when that
one ends, and its target is the newest segment ended when it starts.

5.3 Committed address
---------------------

COMMITTED is the DRAM byte address below which the WRITE command of every
byte of the stream has been issued. It advances by 32 per WRITE, and jumps to
the next 2 KB boundary after the last WRITE of a short block. WRITE_ADDR is
the address that the drain will give to its next byte. The range from
COMMITTED to WRITE_ADDR holds data that the drain has taken from tier one and
not yet issued.

6 Requests that meet
====================

The outcome is fixed wherever two requests meet on one address or resource,
as listed below.

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
Host read of an address in [COMMITTED,           Held until COMMITTED passes it (3.3)
WRITE_ADDR)
Host read of an address still in tier one        Returns the DRAM contents at its READ, old data
(at or above WRITE_ADDR)                         or the drain's; the host must flush and wait
                                                 for flush_done first
Two host requests                                Served in order, beats in order
Host read and block write, other bank or block   Order free at the DRAM; the read returns the
                                                 data committed before its READ
Flush while a block is in progress               The block completes; the flush ends at the
                                                 newest ended segment (5.2)
Flush while a flush is busy                      Started when the first one ends
Descriptor write and AXI read of the same entry  The descriptor write goes first; the read
in one cycle                                     returns the new word. Halves read in two
                                                 accesses may belong to different descriptors
Register write and hardware update of            Hardware set wins over a write-one-to-clear
IRQ_STATUS in one cycle                          in the same cycle
CMD.flush and CTRL.enable falling together       The truncated segment is included if its end
                                                 reaches the core first; order free otherwise
Core reset during a flush or descriptor read     Cancelled; the read gives SLVERR
Register reset during a flush or descriptor      Cancelled; no response is owed after reset
read
Trigger while eight descriptors are pending      Ignored and counted
================================================ ==============================================

7 ECO revision
==============

The block ships in two revisions. In the base revision the drain writes a
block once tier one holds all of its rows, and writes the tail of a segment
only on a flush (section 5). In the ECO revision every end-of-segment marker
makes the drain write the rows of that segment that are still in tier one or
in the drain at once, as a short block. Every other rule of this document
holds for both revisions.

7.1 Segment ends
----------------

A marker is the end of a segment, either at SEG_ROWS words or by truncation
when CTRL.enable falls (a register reset included). The short block holds the
rows of the ended segment not yet written, is rounded up to 64 bytes and is
masked beyond the data as in section 5.1. No flush is needed, and the next
segment starts at the next 2 KB boundary. What the host sees is listed below.

========================== ================================== ==================================
Item                       Base revision                      ECO revision
========================== ================================== ==================================
Descriptor start address   first byte of the segment          first byte of the segment, on a
                                                              2 KB boundary for every segment
                                                              after one that has ended
Descriptor length          48 bytes per stored row            48 bytes per stored row (the data,
                                                              not the rounded short block)
DRAM after the last row    unchanged until the block fills    padding up to the next 64 bytes,
                           or a flush                         masked, so old contents stay
Next segment               directly after the last row        at the next 2 KB boundary
COMMITTED and WRITE_ADDR   move on with the next block        next 2 KB boundary after the last
                                                              WRITE of the short block
DESC_COUNT, IRQ_STATUS     once the block fills or a flush    once the segment's last row is
bit 0                      writes the last row                read, with no flush
Host read of the newest    must flush first                   committed without a flush, and the
segment                                                       hold rule of section 3.3 applies
========================== ================================== ==================================

A descriptor is written no earlier than 9 clk_core cycles after the edge that
accepts the segment's last word. A trigger accepted within 8 cycles of that
edge therefore still counts the descriptor as pending (section 3.1). The short
block enters the command queue like any block, so the WRITE ordering of
section 3.2 holds.

7.2 Markers that meet other events
----------------------------------

The outcome of a marker that meets another event is listed below.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
Marker and CMD.flush together, in either    One short block is written. The flush ends at the
order                                       newest segment that has ended when the core sees the
                                            request (section 5.2), and flush_done rises after its
                                            last WRITE
Marker with the last row across a 2 KB      The full block is written first. The 16 or 32 bytes
boundary                                    of the last row beyond the boundary follow as a short
                                            block of 64 bytes, and the next segment starts at the
                                            2 KB boundary after it
Segment ending exactly on 64 bytes          The short block has no masked byte
(stored rows a multiple of 4)
Segment ending exactly on 2 KB (stored      No short block. The last block is full, and the next
rows a multiple of 128)                     segment starts directly at that boundary
Marker while write staging is full          The short block waits for room like any block. No row
                                            is lost and the block order is kept
Core reset near a marker                    As in section 2.2. WRITEs issued before the command
                                            stop are complete, bytes of a short block not yet
                                            written keep their old contents, and the next
                                            recording starts at address 0
Register reset near a marker                CTRL.enable falls, so an open segment ends as
                                            truncated and is written as a short block. A segment
                                            that had already ended is written unchanged, and the
                                            core loses nothing
Both resets near a marker                   As a core reset
=========================================== =====================================================
