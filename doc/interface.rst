fbist interface
===============

This page gives everything that can be seen at the ports and in the registers of fbist, the flash self-test
controller. A testbench and a reference model are written from it alone. Widths and codes live in
``rtl/fbist_pkg.sv`` under the same names.

Ports
-----

All ports are synchronous to ``clk`` except the AXI ports, which are synchronous to ``aclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock, 8.695 ns (115 MHz)
   * - aclk
     - in
     - 1
     - AXI clock, ``clk`` divided by two by the chip; every ``aclk`` rising edge is a ``clk`` rising edge
   * - rst_n
     - in
     - 1
     - core reset, active low
   * - axi_rst_n
     - in
     - 1
     - AXI reset, active low
   * - test_mode
     - in
     - 1
     - 1 in scan test: bypasses the reset synchronizers, forces flash commands idle and ``fuse_valid`` low,
       and keeps every SRAM macro disabled
   * - scan_en
     - in
     - 1
     - scan shift enable; opens every clock gate
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan chains; ``scan_out`` is 0 in the RTL
   * - flashN_rdata (N = 0 to 3)
     - in
     - 137
     - read word of bank N, two cycles after its address ({check[8:0], data[127:0]})
   * - flashN_addr
     - out
     - 16
     - word address of bank N
   * - flashN_cmd
     - out
     - 3
     - command of bank N (table below)
   * - flashN_margin
     - out
     - 2
     - margin-read level of bank N, from the template
   * - flash_wdata
     - out
     - 137
     - program word, shared by all banks
   * - fuse_valid, fuse_data, fuse_ready
     - out, out, in
     - 1, 32, 1
     - repair records, valid/ready
   * - s_axi_*
     - 
     - 
     - AXI4-Lite slave, 16-bit byte addresses, 32-bit data, no ``*prot`` signals

Flash commands:

.. list-table::
   :header-rows: 1

   * - code
     - command
   * - 000
     - idle
   * - 001
     - program: the flash ANDs ``flash_wdata`` into the word at ``flashN_addr``
   * - 010
     - erase: the word at ``flashN_addr`` becomes all ones
   * - 011
     - read: the word appears on ``flashN_rdata`` two cycles later

Every flash output is a register output, and all of them change on the same ``clk`` edge. While the
core is in reset every flash output and every fuse output is 0. ``flashN_addr`` and ``flashN_margin``
then keep 0 until bank N gets its first command, and afterwards change only with a command to that
bank. A program or
erase command is held, with its address and word, for the pulse length in cycles (``PULSE``); a read lasts
one cycle. Banks that are not enabled in ``BANK_ENABLE`` see idle. With ``test_mode`` at 1 every
``flashN_cmd`` is 000 and ``fuse_valid`` is 0, whatever the registers hold.

Operation
---------

The CPU loads the compressed program, the code table, the code limits and the test registers, and writes
``CTRL.start``. The decoder expands the program into march templates. The scheduler runs each template as
one march element over the address range ``ADDR_FIRST`` to ``ADDR_LAST`` (ascending or descending), on
every enabled bank in the same cycle. Elements follow each other with no idle cycle on the flash ports.
The program ends at the first template whose op is END, or with an error after 128 elements.

The block can also be built with two compare lanes (``LANES`` = 2), each shared by two banks. A READ
element then takes two cycles an address, banks 0 and 1 in the first and banks 2 and 3 in the second,
whatever ``BANK_ENABLE`` holds, and a pair with no enabled bank leaves its cycle idle. PROGRAM and ERASE
drive every enabled bank together, as with four lanes.

For each read, every enabled bank's word is compared with the expected word under ``COMPARE_MASK``. A
failing word writes a record into its bank's log and adds one to its column's count. A column whose count
reaches ``REPAIR_THRESHOLD`` sends one repair record to the fuse port.

Example: ``ADDR_FIRST`` = 0, ``ADDR_LAST`` = 4095, all banks enabled, and one read template with the
checkerboard background. The flash ports show 4,096 consecutive cycles of command 011 on every bank,
addresses 0 to 4095, and 512 data bits are compared in every one of those cycles.

March templates
---------------

A template is the 32-bit word in the code table at the decoded symbol's index.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - op
     - 0 END, 1 READ, 2 PROGRAM, 3 ERASE; 4 to 7 are taken as END
   * - 3
     - descend
     - 0 from ``ADDR_FIRST`` up to ``ADDR_LAST``, 1 from ``ADDR_LAST`` down to ``ADDR_FIRST``
   * - 6:4
     - pattern
     - background (table below)
   * - 7
     - invert
     - inverts all 128 data bits before the check bits are computed
   * - 8
     - raw
     - the check bits are not computed: all nine equal the invert bit
   * - 10:9
     - margin
     - driven on ``flashN_margin`` with every command of the element
   * - 31:11
     - 
     - ignored

``ADDR_FIRST`` must not be above ``ADDR_LAST``. An element issues one command per address per bank
(program and erase for their pulse length), so an element over ``n`` addresses lasts ``n`` cycles for READ
(``2n`` with two lanes) and ``n`` times the pulse for PROGRAM and ERASE. The word that is programmed, and the word that a read is
compared with, are the element's background at that address.

Backgrounds
-----------

For address ``a`` (16 bits) the 128 data bits ``d[i]`` are, before inversion:

.. list-table::
   :header-rows: 1

   * - code
     - pattern
     - d[i]
   * - 0
     - solid
     - 0
   * - 1
     - checkerboard
     - ``i[0] ^ a[0]``
   * - 2
     - stripe
     - ``i[0]``
   * - 3
     - address in data
     - ``a[i mod 16]``
   * - 4
     - LFSR
     - see below
   * - 5
     - customer image
     - bit ``i`` of image row ``a[8:0]``
   * - 6, 7
     - 
     - taken as solid

The LFSR word is a fixed function of ``LFSR_SEED`` and the address alone, so it does not depend on the
address order or on how often an address is visited. For chunk ``k`` = 0 to 3 (data bits ``32k+31`` to
``32k``), start from ``s = LFSR_SEED ^ {a, a} ^ K[k]`` with ``K`` = {00000000, 55555555, AAAAAAAA,
FFFFFFFF} (hex), apply the step ``s = {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]}`` 32 times, and take ``s``.

The customer image is 512 rows of 128 bits and repeats every 512 addresses.

Check bits
----------

The 137-bit flash word is ``{p, c[7:0], d[127:0]}``. It is an extended Hamming code. Number the Hamming
positions 1 to 136. Check bit ``c[j]`` sits at position ``2**j``, and the data bits fill the other
positions in order, so ``d[0]`` is at 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7, ``d[4]`` at 9, up to
``d[127]`` at 136. ``c[j]`` is the XOR of every data bit whose position has bit ``j`` set. ``p`` is the XOR
of all 136 other bits.

With ``raw`` set, the word is ``{9{invert}, d}``, so raw solid inverted is the erased word of all ones.

Compare and records
-------------------

For a read of bank ``b`` at address ``a``, ``diff = (flashb_rdata ^ expected) & COMPARE_MASK``. The word
fails when ``diff`` is not zero. Its syndrome ``s[8:0]`` is the Hamming syndrome of ``diff``: ``s[j]``
(j = 0 to 7) is the XOR of the ``diff`` bits whose Hamming position has bit ``j`` set (check bit ``c[j]``
included), and ``s[8]`` is the XOR of all 137 bits of ``diff``.

.. list-table:: Log record (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - address
   * - 24:16
     - syndrome
   * - 31:25
     - element index, 0 for the first template of the program

A failing word is written into the next free entry of its bank's log, in the order of the reads. After 256
records, further fails are counted in the overflow count and not written. Every failing word adds one to
the count of its column ``a[7:0]`` in its bank. Counts saturate at FFFF. When a count becomes equal to
``REPAIR_THRESHOLD`` (not 0), one repair record is queued for the fuse port. Threshold 0 sends none.

.. list-table:: Repair record on ``fuse_data``
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - column
   * - 9:8
     - bank
   * - 16:10
     - element index of the fail that reached the threshold
   * - 31:17
     - 0

The fuse port is a valid/ready port: ``fuse_data`` is stable while ``fuse_valid`` is high and
``fuse_ready`` low. Within a bank, records leave in the order in which their counts reached the
threshold. Banks with queued records take turns, one record each, as records enter the port's two-record
buffer: after a record of bank ``b``, the next comes from the first of banks ``b`` + 1, ``b`` + 2,
``b`` + 3 and ``b`` (modulo 4) that has one queued.

Each bank queues up to 16 repair records. While four or more records of an enabled bank wait, the
scheduler holds at the next address of every element, PROGRAM and ERASE included, with the flash commands
idle, so no record is ever lost. The fuse controller must therefore take records while a test runs. One
that takes them only after the test has ended keeps a test that queues more than three records in one
bank from ending. A
fail record is written into the log at most 7 cycles after its read command left the port.

Test start and end
------------------

``CTRL.start`` clears every column count (this takes 256 cycles), the log counts and overflow counts,
``ELEMENTS``, ``STATUS.done`` and ``STATUS.error``, and starts the decoder. The first command leaves after the clear.
Repair records that are still queued from the last test are sent, and are not cleared.

The test ends when the scheduler has taken an END template and every read has been compared and logged.
``STATUS.busy`` then falls and ``STATUS.done`` is set in the same cycle, so every read of ``STATUS`` from
the start on shows one of the two. Counting the cycle in which the last command is on the flash ports as
cycle 0, ``STATUS.busy`` reads 0 from cycle 13.

``CTRL.abort`` stops issuing and ends the test the same way, after the reads in flight, and
``STATUS.busy`` then reads 0 from cycle 17, counting as cycle 0 the cycle in which the abort or the stop
takes effect or, if that comes first, the cycle in which the scheduler takes END, four cycles before the
program's last command would be on the flash ports. An abort whose write handshake is at ``clk`` edge 0
takes effect in the cycle after edge 1, as a stop does in its cycle 7, so the flash commands are idle
from edge 2. An abort during the counter clear ends the test once the clear is
complete.

A program of more than 128 elements, or a code word that matches no length, ends the test with
``STATUS.error`` after the elements before it. ``STATUS.error`` rises when the decoder meets the error,
which can be before ``STATUS.busy`` falls. After an abort or a stop that ends the test before the error's
place, the value of ``STATUS.error`` is free.

From release 1.5, ``ELEMENTS`` counts the elements of the test whose first command has been on the flash
ports, and it includes an element from the cycle in which that command is on the ports. An element that
the scheduler has taken, but that an abort or a stop ends before its first command leaves, is not
counted. After an abort or a stop ``ELEMENTS`` is therefore the number of elements that put at least one
command on the ports. The count is final when ``STATUS.busy`` falls. A test that ends with
``STATUS.error`` counts every element before the error. With ``BANK_ENABLE`` at 0 no element puts a
command on the ports, so ``ELEMENTS`` stays 0.

``test_mode`` must stay 0 while a test or MBIST runs, since it also disables every SRAM macro.

Up to release 1.4, ``ELEMENTS`` counts the templates that the scheduler has taken. It takes a template in
the cycle in which it generates the last command of the element before, four cycles before that command
reaches the ports, and the count includes the element from the next cycle. After an abort or a stop, an
element whose first command would have reached the ports no more than four cycles after the last command
that left is therefore counted, although none of its commands left, and with ``BANK_ENABLE`` at 0 every
template up to END is counted. A test that runs to its END with at least one bank enabled ends with
the same count in both releases.

Stop on first fail
------------------

With ``STOP_ON_FAIL[0]`` set when a test starts, the first failing compare of the test ends it as
``CTRL.abort`` would. This is meant as a go/no-go screen that saves tester time on failing parts. The
register can be written only while idle, so its value is fixed for the whole test.

Count the cycle in which the failing read's command is on the flash ports as cycle 0. The word is
compared in cycles 3 and 4, the fail is registered once more at the end of cycle 5, and the stop takes
effect in cycle 7 with the same effect as an abort taken in that cycle. Commands that are on the ports in
cycles 1 to 7 still leave, and from cycle 8 on every ``flashN_cmd`` is idle. In a read element over every
enabled bank this means exactly seven more commands on each enabled bank's port. Every read that has left
is compared, logged, counted and queued for repair as usual, so the log can hold records of reads after
the failing one. The test then ends with ``STATUS.busy`` falling and ``STATUS.done`` set, as after an
abort, and ``STATUS.stopped`` is set in the cycle in which the stop takes effect. ``STATUS.error``,
``ELEMENTS`` and the repair records keep their meaning.

Only the first failing compare of a test stops it. ``STATUS.stopped`` means that this stop was raised
in the last test, and the next ``CTRL.start`` clears it. With ``STOP_ON_FAIL`` at 0, or with no fail, a test
runs to its END exactly as in release 1.0 and ``STATUS.stopped`` stays 0.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fail in the same cycle as a ``CTRL.abort`` write that is taken
     - The abort acts at once, as without the option. The stop is still raised in cycle 7, has no further
       effect on the ports, and sets ``STATUS.stopped``.
   * - ``CTRL.abort`` taken before the fail, with the failing read in flight
     - as the row above: the test ends as the abort made it end, and ``STATUS.stopped`` is set
   * - scheduler held by a full repair queue
     - No command leaves during the hold. The stop ends the test from the hold; the reads in flight are
       logged and every repair record that was queued is sent on the fuse port after the test.
   * - fail on the last read of the program
     - The scheduler has already taken END, so the test ends at the same cycle as without the option,
       with ``STATUS.done`` and ``STATUS.stopped`` set.
   * - LANES = 2 (banks sharing a lane read in turn)
     - The same seven-cycle rule, counted from the failing read's own command. Commands to the other
       group of banks in cycles 1 to 7 still leave.
   * - MBIST
     - MBIST compares nothing on the lanes and is never stopped by the option. A write to
       ``STOP_ON_FAIL`` during MBIST answers SLVERR and is ignored.
   * - ``rst_n`` during the stop
     - The core reset ends the test as in the reset table and clears ``STOP_ON_FAIL`` and
       ``STATUS.stopped``.
   * - ``axi_rst_n`` during the stop
     - The test and the stop go on. ``STOP_ON_FAIL`` and ``STATUS.stopped`` keep their values and can be
       read once the slave is out of reset.
   * - ``STOP_ON_FAIL`` written during a test
     - SLVERR, ignored; the test runs on with the value it started with.

Canonical code
--------------

The program is a bit string, read from bit 31 of program word 0 downwards, then word 1, and so on. Each
code word has 1 to 12 bits. The code is canonical: ``count[L]`` symbols have length ``L``, the first code
of length 1 is 0, and the first code of length ``L`` is ``(first[L-1] + count[L-1]) * 2``. Symbols are
numbered in code order (by length, then code value), and symbol ``n`` expands to code table word ``n``.

The CPU loads two tables. ``CODE_LIMIT[L]`` = ``(first[L] + count[L]) * 2**(12 - L)``, a 13-bit value
that does not fall with ``L``. ``CODE_OFFSET[L]`` = (index of the first symbol of length ``L``) minus
``first[L]``, modulo 256. Decoding takes the next 12 bits ``w``, finds the smallest ``L`` with
``w < CODE_LIMIT[L]``, takes ``n = (CODE_OFFSET[L] + (w >> (12 - L))) mod 256``, and moves on by ``L``
bits. A ``w`` that is not below ``CODE_LIMIT[12]`` is an error.

Register map
------------

Byte addresses. Every access is a whole 32-bit word, and a mapped address whose bits 1:0 are not 0
answers SLVERR and changes nothing. ``wstrb`` is honoured in the registers and in the
image window, and ignored in the program, code and counter windows, which always write whole words.

Every transfer takes a fixed number of cycles. A ready rises one ``aclk`` cycle after the slave sees its
valid, so the address handshake of a read is the second ``aclk`` edge with ``s_axi_arvalid`` high. Count
that edge as ``clk`` edge 0. A register read returns the value that the register holds in the ``clk``
cycle after edge 0, which includes a change made at edge 0, and ``s_axi_rvalid`` rises with the data at
``clk`` edge 2, the next ``aclk`` edge. A write's two readies rise together one ``aclk`` cycle after the
slave has seen both ``s_axi_awvalid`` and ``s_axi_wvalid``, and that shared handshake is edge 0 of the
write. A read of the program, code, image, log or counter window that is
served gets its word from the memory and raises ``s_axi_rvalid`` at ``clk`` edge 6. A window access that
is refused with SLVERR, and an access to an unmapped address, answers at edge 2, as a register does. Writes answer on ``s_axi_bvalid`` at the
same edges as reads of the same address. The bench relies on these figures when it finds the cycle in
which ``STATUS.stopped`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0000
     - CTRL
     - W
     - 
     - [0] start, [1] abort, [2] MBIST start; reads 0
   * - 0004
     - STATUS
     - R
     - 0
     - [0] busy, [1] done, [2] error, [3] MBIST busy, [4] MBIST done, [5] MBIST fail, [6] refused,
       [7] stopped (from release 1.1)
   * - 0008
     - BANK_ENABLE
     - RW
     - F
     - [3:0] one bit per bank
   * - 000C
     - ADDR_RANGE
     - RW
     - FFFF0000
     - [15:0] ``ADDR_FIRST``, [31:16] ``ADDR_LAST``
   * - 0010
     - LFSR_SEED
     - RW
     - 1
     - 
   * - 0014
     - REPAIR_THRESHOLD
     - RW
     - 0
     - [15:0]
   * - 0018
     - PULSE
     - RW
     - 00010001
     - [15:0] program pulse, [31:16] erase pulse, in cycles; 0 acts as 1
   * - 001C
     - MBIST_FAIL
     - R
     - 0
     - [12:0] one bit per macro (order below)
   * - 0020
     - ELEMENTS
     - R
     - 0
     - [7:0] elements of the last test that put a command on the flash ports (from release 1.5; up to
       release 1.4, templates taken)
   * - 0028
     - STOP_ON_FAIL
     - RW
     - 0
     - [0] end a test at its first failing compare (from release 1.1)
   * - 0030 to 0040
     - COMPARE_MASK0 to 4
     - RW
     - all ones
     - mask bits 31:0, 63:32, 95:64, 127:96 and [8:0] = 136:128
   * - 0080 to 00AC
     - CODE_LIMIT1 to 12
     - RW
     - 0
     - [12:0]
   * - 00C0 to 00EC
     - CODE_OFFSET1 to 12
     - RW
     - 0
     - [7:0]
   * - 0100 to 010C
     - LOG_COUNT0 to 3
     - R
     - 0
     - [8:0] records written (0 to 256), [31:16] overflow count (saturates)
   * - 1000 to 1FFF
     - program store
     - RW
     - 
     - word ``w`` = (address - 1000) / 4, 0 to 1023
   * - 2000 to 23FF
     - code table
     - RW
     - 
     - 256 templates
   * - 4000 to 5FFF
     - customer image
     - RW
     - 
     - row ``r`` bits ``32s+31`` to ``32s`` at 4000 + 16r + 4s
   * - 8000 + 400b
     - log of bank b
     - R
     - 
     - 256 records
   * - A000 + 400b
     - column counts of bank b
     - RW
     - 
     - 256 counts in [15:0]

Bits outside the listed fields read 0 and are ignored when written, bits 31:16 of a column count
included. ``STATUS.done`` and ``STATUS.error`` stay set until the next start. ``STATUS.refused`` is set when a start
or an MBIST start is ignored, and cleared by the next start or MBIST start that is taken. Memories keep
their contents through every reset.

Release 1.0 answers DECERR at 0028, and its ``STATUS`` bit 7 reads 0. From release 1.1 on, 0028 is
``STOP_ON_FAIL`` and answers as the other configuration registers do. With ``STOP_ON_FAIL`` at 0 this is
the only difference between the two releases that can be seen at the ports.

Release 1.5 changes only what ``ELEMENTS`` counts (see Test start and end). The two counts differ after an
abort or a stop that ends the test between the scheduler taking an element and that element's first
command, and in a test with ``BANK_ENABLE`` at 0.

The MBIST fail bits are, from bit 0: program even, program odd, code table, image low, image high, log 0
to 3, column counts 0 to 3.

Responses
---------

.. list-table::
   :header-rows: 1

   * - access
     - while idle
     - during a test
     - during MBIST
   * - CTRL
     - OKAY
     - OKAY
     - OKAY
   * - register reads
     - OKAY
     - OKAY
     - OKAY
   * - other register writes
     - OKAY
     - SLVERR, ignored
     - SLVERR, ignored
   * - program, code, image, counter windows
     - OKAY
     - SLVERR at once
     - SLVERR at once
   * - log window reads
     - OKAY
     - OKAY
     - SLVERR at once
   * - writes to a read-only register or the log window
     - SLVERR
     - SLVERR
     - SLVERR
   * - unmapped addresses
     - DECERR
     - DECERR
     - DECERR

"During a test" is from the start until ``STATUS.busy`` falls, the counter clear included. A log read
during a test is safe for entries below ``LOG_COUNT``: the count moves only after the record's write has
completed. An entry at or above the count gives its old contents. Reads of another memory during a test
are refused rather than delayed, so a CPU access never waits on a busy memory port.

The slave takes one transaction at a time. When a write (AW and W both valid) and a read are offered in
the same cycle, the write goes first. AW and W may come in either order.

Start rules
-----------

``CTRL.start`` during a test or during MBIST, and ``CTRL`` MBIST start during a test or during MBIST, are
ignored and set ``STATUS.refused``. When start and MBIST start are written together the test starts,
MBIST is refused and ``STATUS.refused`` is set. ``CTRL.abort`` acts only on a running test: while idle,
during MBIST and in the same write as a start that is taken, it is ignored.

MBIST runs a march over every macro through its BIST port: write 0 ascending; read 0 and write 1
ascending; read 1 and write 0 ascending; read 0 and write 1 descending; read 1 and write 0 descending;
read 0 descending. Two-port macros are written through port A and read through port B. An MBIST start
clears ``STATUS.mbist_done``, ``STATUS.mbist_fail``, ``MBIST_FAIL`` and every log count and overflow
count, since the march overwrites the logs. It leaves ``STATUS.done``, ``STATUS.error``,
``STATUS.stopped`` and ``ELEMENTS``, and ``CTRL.start`` leaves the MBIST bits. Neither clears the repair
queues. At the end ``STATUS.mbist_done`` is set in the cycle in which ``STATUS.mbist_busy`` falls, with
``MBIST_FAIL`` and ``STATUS.mbist_fail``. Memory contents after MBIST
are undefined, and the stores must be loaded again.

Resets
------

Both resets may be asserted at any time. Each is synchronized to its own clock on both edges, so no
register changes between clock edges. The minimum length is 8 ``clk`` cycles for ``rst_n`` and 4 ``aclk``
cycles (8 ``clk`` cycles) for ``axi_rst_n``. The reset takes hold at the fourth ``clk`` (or ``aclk``) edge
after it is asserted, and is released at the fourth edge after it is released. The AXI slave stops
taking transfers before the core reset takes hold, and takes them again once the core is out of reset. A
transfer that waited through a core reset has its handshake at the first ``aclk`` edge from the seventh
``clk`` edge after ``rst_n`` rises, which is the seventh or the eighth edge.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The test and MBIST stop. Flash commands go idle and ``fuse_valid`` low, on a clock edge, then the
       rest of the core is cleared: registers to their reset values, queues emptied, log counts cleared.
       The memories keep their contents. An AXI transfer that was handed to the core ends with SLVERR, and
       the slave takes no new transfer until the core is out of reset.
   * - ``axi_rst_n`` alone
     - The slave drops every valid output and forgets its transfer. A running test or MBIST goes on. A
       register write that the core had already taken is completed; its response is lost.
   * - both
     - as both rows above

After a reset ends, the first access is taken normally once ``s_axi_awready`` or ``s_axi_arready`` is
high. ``test_mode`` bypasses both synchronizers.

Clocks at the block edge
------------------------

``aclk`` must reach the port within 100 ps of ``clk`` (either way). This skew is part of the block's
timing between the two clocks, and chip timing must hold it.
