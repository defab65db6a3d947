Fernleaf-POL interface
======================

Fernleaf-POL takes one 128-bit descriptor per cycle from each of two ingress pipes, meters it in up to four
two-rate three-color meters and returns two 64-bit extension words per descriptor, exactly 17 ``clk`` cycles
later. The block never stalls. Its tables are written through an APB3 slave on the asynchronous clock ``pclk``.
This document gives everything that is seen at the ports and registers. The internal structure is in the
Fernleaf-POL specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 1.1 GHz
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - 1
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - APB reset, active low, asynchronous at the pin
   * - ``desc0_vld``, ``desc1_vld``
     - 1
     - in
     - descriptor valid, one per pipe
   * - ``desc0_data``, ``desc1_data``
     - 128
     - in
     - descriptor
   * - ``ext0_vld``, ``ext1_vld``
     - 1
     - out
     - extension words valid
   * - ``ext0_data``, ``ext1_data``
     - 128
     - out
     - word 1 in bits 127:64, word 0 in bits 63:0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - APB3 control
   * - ``apb_paddr``
     - 16
     - in
     - APB byte address
   * - ``apb_pwdata``
     - 32
     - in
     - APB write data
   * - ``apb_prdata``
     - 32
     - out
     - APB read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - APB response
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 21
     - in, out
     - scan chains, see Scan

All descriptor and extension-word ports are timed on ``clk``. All ``apb_*`` ports are timed on ``pclk``.

Descriptor
----------

A descriptor is taken at a rising edge of ``clk`` where ``descN_vld`` is 1. There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - meter 3 enable
   * - 126:118
     - meter 3 index
   * - 117
     - meter 2 enable
   * - 116:108
     - meter 2 index
   * - 107
     - meter 1 enable
   * - 106:98
     - meter 1 index
   * - 97
     - meter 0 enable
   * - 96:88
     - meter 0 index
   * - 87:74
     - length in bytes
   * - 73:72
     - input color
   * - 71:52
     - rule
   * - 51:44
     - action
   * - 43:40
     - class
   * - 39:20
     - counter index 1
   * - 19:0
     - counter index 0

Colors are coded 0 for green, 1 for yellow and 2 for red. An input color of 3 is taken as red everywhere,
including the input color field of the extension words. Meter k of pipe N is meter ``index`` of meter class k
and pipe N. The two pipes have separate meters, so pipe 0 and pipe 1 never share a meter.

Extension words
---------------

The extension words of a descriptor taken at edge n are driven on ``extN_data`` with ``extN_vld`` = 1 in the
cycle that ends with edge n + 17, so the receiver samples them at edge n + 17. The latency is the same for every
descriptor. In a cycle with ``extN_vld`` = 0, ``extN_data`` holds the last words sent on that pipe, or zero
after ``rst_n`` (section Resets gives the edges).

.. list-table::
   :header-rows: 1

   * - ``extN_data`` bits
     - Word
     - Field
   * - 127:108
     - 1
     - counter index 1
   * - 107:88
     - 1
     - counter index 0
   * - 87:80
     - 1
     - action
   * - 79:64
     - 1
     - CRC-16
   * - 63:44
     - 0
     - rule
   * - 43:32
     - 0
     - time stamp
   * - 31:28
     - 0
     - class as received
   * - 27:24
     - 0
     - class after remarking
   * - 23:22
     - 0
     - final color
   * - 21
     - 0
     - drop flag
   * - 20
     - 0
     - remark flag
   * - 19:18
     - 0
     - input color (3 sent as 2)
   * - 17:16
     - 0
     - meter 3 color
   * - 15:14
     - 0
     - meter 2 color
   * - 13:12
     - 0
     - meter 1 color
   * - 11:10
     - 0
     - meter 0 color
   * - 9:6
     - 0
     - meter enables, meter 3 in bit 9
   * - 5:0
     - 0
     - tag

A meter that is not enabled reports color 0. The final color is the highest color code among the enabled
meters, or the input color when no meter is enabled. The class-table entry of (class as received, final color)
gives the drop flag, the remark flag and a new class. The class after remarking is the new class when the
remark flag is set, and the class as received otherwise. A dropped descriptor still gets its extension words.

The CRC-16 uses the polynomial 0x1021 with an initial value of 0xFFFF, no reflection and no final inversion. It
covers the 112 payload bits ``{extN_data[127:80], extN_data[63:0]}``, taken from the most significant bit down.

Drop and remark in stepping C1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping C1 gives the drop flag precedence over the remark flag. Where the selected class-table entry has its
drop flag set, the remark flag reads 0 and the class after remarking is the class as received. The CRC-16
covers the words as sent. An entry without the drop flag acts as described above, and the class-table
registers store and read back both flags as written in every stepping.

The two rules differ only for an entry that sets both flags. A0, B0, C0 and the 1.2 GHz grade then send the
dropped descriptor with its class remarked, and C1 does not.

.. list-table::
   :header-rows: 1

   * - Stepping or grade
     - Drop flag
     - Remark flag
     - Class after remarking
   * - A0, B0, C0, 1.2 GHz grade
     - 1
     - 1
     - new class of the entry
   * - C1
     - 1
     - 0
     - class as received

Time stamp
----------

A free-running 12-bit time stamp advances by one every 2\ :sup:`K` ``clk`` cycles, where K is the TICK register
(0 to 15). Each descriptor carries the stamp value at the edge where it is taken, and the time stamp field of
its extension words holds that value. The stamp wraps from 4095 to 0. After ``rst_n`` the stamp and the
prescaler start from zero, with K = 0, so a descriptor taken at edge r + 3 (section Resets) carries stamp 0.

Meters
------

Each meter holds a committed token count TC and a peak token count TP (24 bits each, in bytes), the stamp of
its last update T (12 bits) and a profile number (4 bits). A profile holds CIR and PIR (20 bits each, in bytes
per tick), CBS and PBS (24 bits each, in bytes) and a color-blind bit. Each policer partition has its own table
of 8 profiles, shared by both pipes of that meter class. Every descriptor that enables meter k updates that
meter as follows, in the order in which descriptors are taken, with the descriptor's stamp S, length L and
input color C.

::

    E  = ticks from T to S, if this is known to be at most 4095, else 4095
    TC = min(TC + CIR * E, CBS)
    TP = min(TP + PIR * E, PBS)
    C  = blind ? green : C
    if C == red or TP < L            then color = red
    else if C == yellow or TC < L    then color = yellow, TP = TP - L
    else                                  color = green,  TP = TP - L, TC = TC - L
    T  = S

The ticks from T to S are known exactly while fewer than 4,096 ticks have passed since the meter's last update,
bucket writes included. A meter whose time is not known (one that has not been updated since ``rst_n`` ended)
takes E = 4095 at its next update. A profile number at or above the table size reads as a profile of
zeros, so every descriptor with a length above zero is red and leaves the tokens at zero.

A profile is accepted only if CBS <= 4095 x CIR and PBS <= 4095 x PIR, where a rate of zero allows any burst.
Under these bounds the clamp of E changes no result: a meter idle for 4,095 ticks or more is full either way, so
the marking equals the unclamped arithmetic of RFC 2698. K is chosen so that the bounds hold for the rates in
use: a tick of 2\ :sup:`K` cycles at 1.1 GHz gives a rate unit of 1.1 x 10\ :sup:`9` / 2\ :sup:`K` bytes per
second per unit of CIR, and a burst needs CBS / CIR <= 4095 ticks.

Meters are stored in SRAM, which ``rst_n`` does not clear. Software initializes each meter with a bucket write
before use.

Registers
---------

``apb_paddr[15:12]`` selects the unit and ``apb_paddr[11:2]`` the word. ``apb_paddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - ``apb_paddr[15:12]``
     - Unit
   * - 0 to 3
     - policer of meter class 0 to 3
   * - 4
     - packer
   * - 5
     - top
   * - 6 to 15
     - none: every access ends with PSLVERR

Every register is in the ``clk`` domain and is reset by ``rst_n`` to the value shown. Reserved bits read as 0
and are ignored on write. An access to an unlisted word, a write to a read-only word, a read of a write-only
word, a profile number at or above the table size and a class-table color of 3 end with PSLVERR, change
nothing and return 0.

Policer registers (word address, one set per meter class):

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - PROF_CIR
     - RW
     - 0
     - 19:0 staged CIR
   * - 0x001
     - PROF_PIR
     - RW
     - 0
     - 19:0 staged PIR
   * - 0x002
     - PROF_CBS
     - RW
     - 0
     - 23:0 staged CBS
   * - 0x003
     - PROF_PBS
     - RW
     - 0
     - 23:0 staged PBS
   * - 0x004
     - PROF_MODE
     - RW
     - 0
     - 0 staged color-blind bit
   * - 0x005
     - PROF_COMMIT
     - W
     - none
     - 3:0 profile number; copies the staged values into that profile
   * - 0x008
     - BKT_TC
     - RW
     - 0
     - 23:0 TC for bucket writes
   * - 0x009
     - BKT_TP
     - RW
     - 0
     - 23:0 TP for bucket writes
   * - 0x00A
     - BKT_PROF
     - RW
     - 0
     - 3:0 profile number for bucket writes
   * - 0x00B
     - BKT_CMD
     - W
     - none
     - 8:0 first index, 17:9 last index, 20 pipe, 24 read (1) or write (0)
   * - 0x00C
     - BKT_STATUS
     - R
     - 0
     - 8:0 failing index, 12 failing pipe, 16 timeout, 17 cancelled
   * - 0x010
     - BKT_RD_TC
     - R
     - 0
     - 23:0 TC from the last bucket read
   * - 0x011
     - BKT_RD_TP
     - R
     - 0
     - 23:0 TP from the last bucket read
   * - 0x012
     - BKT_RD_INFO
     - R
     - 0
     - 15:4 T and 3:0 profile number from the last bucket read
   * - 0x100 + 8p + f
     - PROFILE
     - R
     - 0
     - profile p (p below the table size), field f: 0 CIR, 1 PIR, 2 CBS, 3 PBS, 4 color-blind bit

A commit whose staged values break the burst bounds ends with PSLVERR and leaves the profile unchanged. Packer
registers:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - TAG
     - RW
     - 0
     - 5:0 tag sent in word 0
   * - 0x100 + 4c + k
     - CLASS_TABLE
     - RW
     - 0
     - class c (0 to 15), final color k (0 to 2): 0 drop, 1 remark, 7:4 new class

Top registers:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - TICK
     - RW
     - 0
     - 3:0 K, the tick is 2\ :sup:`K` ``clk`` cycles
   * - 0x001
     - STAMP
     - R
     - 0
     - 11:0 the current time stamp

Bucket commands
---------------

A write of BKT_CMD starts a bucket command on the pipe and meter class that it names. The APB transfer stays
in its access phase (``apb_pready`` low) until the command ends, and ends with PSLVERR if the command fails.

A bucket write sets every meter from the first index to the last, in increasing order, to TC = BKT_TC,
TP = BKT_TP, the profile BKT_PROF and an update time equal to the stamp of the cycle in which it is applied. A
bucket write whose last index is below the first ends the command at once with PSLVERR and changes nothing. A
bucket read returns the meter of the first index into BKT_RD_TC, BKT_RD_TP and BKT_RD_INFO as it stands after
every update before it, without refill, and changes nothing. A read ignores the last index, whatever its value.

Each index is applied in an idle slot of its pipe and meter class: a cycle in which no descriptor taken on that
pipe enables that meter class. Descriptors taken before the slot see the old meter, and descriptors taken after
it see the new one. If an index finds no idle slot in 65,536 consecutive cycles, the command stops there: the
indices before it stay written, the failing index and pipe are put into BKT_STATUS with the timeout bit, and
the transfer ends with PSLVERR. A slot in the last of the 65,536 cycles is still used. A read that times out
leaves BKT_RD_TC, BKT_RD_TP and BKT_RD_INFO unchanged. BKT_STATUS is set by every bucket command: zero when it
ends normally, the timeout bit with the failing index and pipe after a timeout, and the cancelled bit with the
first index not applied and its pipe after a cancel by ``presetn`` (section Resets). A bucket write whose last
index is below the first leaves BKT_STATUS unchanged. BKT_PROF accepts any profile number, so a meter can be
given a number at or above the table size, which reads as a profile of zeros.

Ordering
--------

Where requests meet on one resource the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - descriptors on one meter in consecutive cycles, or any distance apart
     - each update sees every earlier update, in the order taken
   * - bucket write or read against descriptors on the same meter
     - the command takes one idle slot between its start and its end. Which slot is free, but descriptors
       taken before the start see the old meter and those taken after the end see the new one
   * - profile commit against descriptors using that profile
     - descriptors taken before the transfer starts use the old profile and those taken after it ends use the
       new one. Each descriptor uses one whole profile, never parts of two
   * - class table or tag write against descriptors
     - as for a profile commit, per entry
   * - TICK write
     - the tick length changes once, between the start and the end of the transfer
   * - range bucket write meeting full load
     - the indices up to the failing one are written and the command ends with a timeout, as above

Resets
------

``rst_n`` is sampled on ``clk`` through a two-stage synchronizer, and ``presetn`` on ``pclk`` through another.
In what follows, edge e is the first rising edge of ``clk`` that samples ``rst_n`` low, and edge r the first
that samples it high again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted
     - After it
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - descriptors are ignored and ``extN_vld`` is 0. A transfer whose setup phase comes after edge e ends
       with PSLVERR and changes nothing
     - every register holds its reset value, every meter keeps its SRAM word and is taken as not updated since
       the reset (E = 4095 at its next update). The stamp restarts (section Time stamp)
   * - ``presetn``
     - 8 ``pclk`` cycles and 4 ``clk`` cycles, with ``clk`` running
     - ``apb_pready`` is sampled low from the fourth ``pclk`` edge after ``presetn`` falls, and no transfer is
       taken. The ``clk`` domain and the traffic are not affected
     - a transfer cut by the reset has taken effect wholly or not at all, except that a bucket command stops
       before its next index, so that the indices of a write before it stay written, and then sets the
       cancelled bit (a cancelled read loads nothing). A command that had not started leaves BKT_STATUS
       unchanged

Around ``rst_n``, descriptors are treated exactly as follows.

- A descriptor taken at edge n <= e - 14 is delivered normally. One taken at e - 13 or later, up to r + 2, is
  dropped, and the receiver sees ``extN_vld`` = 0 and ``extN_data`` = 0 at every edge from e + 4 until a
  descriptor taken at r + 3 or later comes out.
- A dropped descriptor taken at e - 13 to e - 6 has still updated its meters, T included, and one taken at
  e - 5 or later has changed nothing. Either way every meter takes E = 4095 at its next update.
- A descriptor taken at edge r + 3 or later is processed normally.

On the APB side, a transfer whose setup phase comes in the first ``pclk`` cycle after ``rst_n`` rises ends with
PSLVERR and changes nothing. Transfers whose setup phase comes at least 8 ``pclk`` cycles, and at least 4
``clk`` cycles plus 4 ``pclk`` cycles, after ``rst_n`` rises are served normally. Between these two, a transfer
is either served or ends with PSLVERR and changes nothing. A transfer in progress when ``rst_n`` is asserted is
either served or ends with PSLVERR, and what it changed is then reset anyway, except for the SRAM words of a
bucket write.

After ``presetn`` rises, the first transfer, even one whose setup phase comes in the first ``pclk`` cycle, is
held until the bridge leaves reset and is then served normally.

APB transfers
-------------

The slave follows APB3, and the handshake to ``clk`` works at any ratio of the two clocks. Each transfer that crosses to ``clk`` takes at least two wait states. A transfer refused
because the ``clk`` domain is in reset may end without wait states.
``apb_prdata`` is valid with ``apb_pready`` in a read and is 0 otherwise. Transfers are served one at a time in
the order given.

Scan
----

In scan shift (``scan_en`` = 1, both clocks at 100 MHz), every flip-flop is on one of 21 chains. Chains 0 to 15
lie in the policers (meter class k holds chains 4k to 4k + 3), 16 and 17 in the packer, 18 and 19 in the top's
``clk`` domain and 20 in the ``pclk`` domain. ASAP7's scan flip-flop has only an inverted output, so each stage
inverts: a chain of odd length delivers the complement of the bit shifted in. The chain lengths are in the
scan report of the flow.

From stepping C0 on, the spare flops are the exception. They are on no chain, so a spare flop that a later
change takes into use cannot be tested by scan. Every flip-flop of the logic stays on its chain, with the same
lengths in every stepping.
