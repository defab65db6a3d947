Fernleaf-POL specification
==========================

Fernleaf-POL is the ACL policer and metadata carrier of a line-card packet processor. It sits between the ACL
stage and the fabric header builder, meters every descriptor of two ingress pipes in up to four two-rate
three-color meters, and carries the ACL result, the meter colors and the counter indices to egress in two
64-bit extension words. It is built in ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). What is seen at
the ports and registers is given in the Fernleaf-POL interface, which this document does not repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - top
     - ``fernleaf_pol``
     - 1
     - none
   * - policer partition
     - ``fp_policer``
     - ``u_pol0`` to ``u_pol3``, one per meter class
     - eight ``fakeregfile_128x64`` behind ``fp_sram_128x64``
   * - packer partition
     - ``fp_packer``
     - ``u_pack``
     - none

The policer is hardened once and placed four times. It has no instance parameter, and the top decides which
meter index each copy receives. ``N_PROFILES`` sets the size of its profile table and is 8. Each profile costs about 270 cells, and 8 profiles bring the partition nearest its estimate of 24,000 cells (24,489 at the first synthesis, against 26,684 with 16). SRAMs, clock gates
and synchronizers sit behind the wrappers ``fp_sram_128x64``, ``fp_clock_gate`` and ``fp_sync``.

Data flow and latency
---------------------

A descriptor taken at edge n moves through these registers. Every partition port is registered inside the
partition, so each path between levels crosses one boundary, from a register to a register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - n
     - top, north band at the pins
     - input register and time stamp, color code 3 made red
   * - n + 1
     - top, north band above each partition
     - distribution register
   * - n + 2 to n + 9
     - policer
     - stages I, R, D, S, P, M, L and W
   * - n + 10, n + 11
     - top, north band
     - two color registers for every policer
   * - n + 12
     - packer
     - color input register, end of the field delay line
   * - n + 13
     - packer
     - color combination and class table
   * - n + 14
     - packer
     - word assembly and CRC
   * - n + 15
     - packer
     - output register
   * - n + 16
     - top, south band at the pins
     - output register driving ``extN_*``

The receiver samples the words at edge n + 17, so the latency is 17 cycles, within the limit of 20. The packer
takes the descriptor's other fields at edge n + 2 and delays them by ten registers, gated by valid, to meet the
colors at edge n + 12. The longest transfers in the top are the colors of policer 3 to the packer (about 480 um)
and the fields to the packer (about 250 um), and each has two registers on its way.

Policer partition
-----------------

Meter word
~~~~~~~~~~

A meter word holds TC in bits 63:40, TP in bits 39:16, the update time T in bits 15:4 and the profile number in
bits 3:0. Each pipe has 512 meters in four banks of 128: index bits 8:7 select the bank and bits 6:0 the row.
Banks 0 to 3 serve pipe 0 and banks 4 to 7 pipe 1. An operation reads one bank and writes one bank, so each pipe
needs one read and one write per cycle, which the 1R1W banks give. Both bank clocks are ``clk``.

Operations
~~~~~~~~~~

Each pipe carries one operation per cycle: a descriptor update (``pipeN_vld`` = 1), a bucket write or a bucket
read in an idle slot, or nothing. Descriptor updates and bucket writes change the meter and are called writing
operations. Every stage carries the cycle's stamp whether or not it holds an operation.

Pipeline
~~~~~~~~

The stages are named by the register that ends them. For an operation taken into stage I at edge i, stage X is
loaded at edge i plus the stage's offset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work ahead of the register
   * - I
     - i
     - input register: valid, index, length, color, stamp, or a bucket operation in an idle slot
   * - R
     - i + 1
     - index compared with the writing operations in R, D, S, P, M and L of the same pipe (distances 1 to 6),
       giving a hit vector
   * - D
     - i + 2
     - the bank samples the read address held in R, and its output register is stage D. The age of the meter
       is read with the same address into a flop of stage D
   * - S
     - i + 3
     - profile number and update time from the newest older hit (distance 1 to 6) or from the bank word,
       profile fields selected from the table, elapsed ticks E by the age rule, blind color applied
   * - P
     - i + 4
     - partial products of CIR x E and PIR x E
   * - M
     - i + 5
     - products summed and clamped to 24 bits
   * - L
     - i + 6
     - base tokens from the newest older hit at distances 2 to 6 or the bank word, and the loop's operands
       refill minus burst, refill minus length and burst minus length
   * - W
     - i + 7
     - the loop: base tokens from W itself on a hit at distance 1, tokens plus refill, the clamp, the compare
       with L, the decrement and the color. W holds the new word, its write enable and the color

The word in W is written to the bank at edge i + 8, and the color in W drives ``outN_color`` between edges
i + 7 and i + 8, so the top samples it at edge i + 8. ``outN_color`` is 0 when W holds no descriptor update.

Forwarding
~~~~~~~~~~

Let operation B follow writing operation A on the same meter by d cycles.

.. list-table::
   :header-rows: 1

   * - d
     - Where B takes A's tokens
     - Why
   * - 1
     - W, inside the loop
     - A enters W at the edge at which B enters L
   * - 2
     - W, while B is in M
     - A's word is in W
   * - 3 to 6
     - a history of the last four words written from W, while B is in M
     - A has left W, and its bank write at edge i_A + 8 is not earlier than B's bank read at i_A + d + 2
   * - 7 or more
     - the bank
     - the write edge i_A + 8 comes before the read edge i_A + d + 2

For d = 6 the read and the write meet on one row at one edge, where the bank returns unknown data, and the
forwarded word is used instead. The profile number and the update time come from the newest older hit at
stage S for every d from 1 to 6. Only the tokens depend on the operation one cycle before, so the loop holds
only the token select, three two-input sums per bucket (tokens plus refill, plus refill minus burst and plus
refill minus length, so that the clamp compare and the length compare come from carries) and the color
select. Operations of the two pipes never share a
meter. A bucket read is not a writing operation and writes nothing.

The loop, with the clamped refill R\ :sub:`c` and R\ :sub:`p` and CBS - L and PBS - L from stage M:

::

    sum   = tokens + refill                      (25 bits)
    full  = sum >= burst
    level = full ? burst : sum
    after = full ? burst - L : tokens + refill - L   (signed)
    fits  = after >= 0

for each bucket, then the color and the new tokens as in the interface's update rule.

Age rule
~~~~~~~~

The stored time has 12 bits, so an idle meter would alias after 4,096 ticks. Each meter has a 2-bit age in
flops (1,024 per partition) that counts the half-wrap boundaries (multiples of 2,048 ticks, where stamp bit 11
changes) between its stored time and the stamp in stage R, and saturates at 3.

- At every edge where the stamp entering R (the one in I) lies in another half than the stamp in R, every age
  below 3 increases by one, except the age of the meter that W writes at that edge.
- The meter that W writes at an edge gets age 1 if the stamp of W's word and the stamp entering R lie in
  different halves, and 0 otherwise. Comparing with the stamp entering R, not the one in R, keeps the count
  right when the write and the boundary fall on the same edge.
- ``rst_n`` sets every age to 3.

An operation reads the age of its meter at its bank read edge (i + 2), with the stamp in R equal to its own
stamp S. With m = (S - T) mod 4096 from the bank word, stage S takes

.. list-table::
   :header-rows: 1

   * - Age
     - E
   * - 0 or 1
     - m
   * - 2
     - m if m >= 2048, else 4095
   * - 3
     - 4095

With age 0 the stored time and S lie in one half, and with age 1 in neighbouring halves, so S - T is below
4,096. With age 2 the distance lies between 2,048 and 6,144, and m tells which. With age 3 it is above 4,096.
On a hit at distances 1 to 6, E is (S - T\ :sub:`A`) mod 4096, which is exact because the stamps of operations
in flight differ by at most seven ticks.

Profiles
~~~~~~~~

The table holds ``N_PROFILES`` entries in flops behind a clock gate, written from staging registers on a commit,
so that no update sees half of a profile. The commit checks CBS <= 4095 x CIR and PBS <= 4095 x PIR (skipped for
a rate of zero) with one subtraction each, (CIR << 12) - CIR, and refuses the commit otherwise. An operation
reads the whole entry at stage S and carries it to W, so a commit between two operations changes only the later
one. A profile number of ``N_PROFILES`` or more selects a profile of zeros.

Bucket operations
~~~~~~~~~~~~~~~~~

A bucket command from the configuration port is turned into one operation per index. The pending operation
takes the first cycle in which its pipe's ``pipeN_vld`` is 0 and is loaded into I in place of the empty slot,
with that cycle's stamp. A counter beside the slot test counts the cycles waited for each index. It starts at 0
in the first cycle in which the index is pending, a slot is taken whenever one is free, and the index times out
when the counter has passed 65,535 without a slot. A bucket write replaces the word at stage W like any result
and is forwarded like one. A bucket read captures the base tokens, time and profile that W would update, and the
command ends when the read leaves W. A write command ends when its last index has entered I, because every later
descriptor is behind it in the pipe.

Configuration port
~~~~~~~~~~~~~~~~~~

Each partition has one configuration port. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held while
``cfg_req`` is high.

- The partition starts one command on each rising edge of ``cfg_req`` that its input register sees, and
  captures the address and data then.
- It answers each command with exactly one ``cfg_ack`` pulse of one cycle, with ``cfg_err`` and ``cfg_rdata``
  valid in that cycle. ``cfg_rdata`` and ``cfg_err`` are 0 in every other cycle.
- The master drops ``cfg_req`` after ``cfg_ack`` and raises it again no earlier than the cycle after.
- A fall of ``cfg_req`` before ``cfg_ack`` cancels the command. A bucket command then stops before its next index
  (an index still waiting for a slot is not applied), the cancelled bit of BKT_STATUS is set, a read then
  loading nothing into BKT_RD_*, and the command is still answered by one ``cfg_ack`` with ``cfg_err`` = 1. The
  master starts nothing new until that ``cfg_ack`` has arrived.

A register write or read is carried out at the edge after the rise is seen and answered at once, two
cycles after ``cfg_req`` rises, so a fall of ``cfg_req`` never cancels it. Only bucket commands wait for slots.
A bucket slot carries length 0, a refill of 0 and a burst of 2\ :sup:`24` - 1, so W holds the base tokens for a
read, and a bucket write takes no hit and ignores the bank word. The bucket write's TC, TP and profile are read
from BKT_TC, BKT_TP and BKT_PROF as each index passes stage S.

Packer partition
----------------

The packer takes the fields that the words carry from the top at edge n + 2. Its info bus holds:

.. list-table::
   :header-rows: 1

   * - ``pipeN_info`` bits
     - Field
   * - 89:78
     - time stamp
   * - 77:74
     - meter enables, meter 3 in bit 77
   * - 73:72
     - input color, 3 already made red
   * - 71:0
     - descriptor bits 71:0 (rule, action, class, counter indices)

The port register at n + 2 loads in every cycle. The fields then pass ten registers gated by the valid of the
stage before, through clock gates. At edge n + 3 the descriptor takes the tag and the three class-table entries
of its class into the delay line, so that a table or tag write changes only descriptors taken after it. ``pipeN_mcolor`` holds the four meter
colors, meter 3 in bits 7:6, and arrives at edge n + 12 with its valid taken from the delay line. Stage n + 13
forms the final color and picks the class-table entry that it selects. Stage n + 14 assembles the words and computes the CRC-16 over
the 112 payload bits as one parallel XOR network. The output register loads only with valid, which gives the
interface's rule that the words hold while ``extN_vld`` is 0. The class table (48 entries of 6 bits) and the tag
are flops behind a clock gate.

Top
---

The top holds the input and output registers, the time stamp, the distribution and color registers, the reset
synchronizers, the APB bridge and the configuration master.

Time stamp
~~~~~~~~~~

A 15-bit cycle counter runs from reset. The stamp advances after every edge at which the low K bits of the
counter are all ones (every edge for K = 0), and the input register captures the stamp before that edge's
increment.

APB bridge and configuration master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge is an APB3 slave in the ``pclk`` domain. It passes each transfer to the configuration master in the
``clk`` domain by a four-phase handshake: the ``pclk`` side raises a request, the ``clk`` side answers with an
acknowledge when it has the result, the request falls and then the acknowledge. Both cross through ``fp_sync``.
The address, write data and direction are held in ``pclk`` flops from the request until the acknowledge, and the
``clk`` side captures them when it sees the request rise, two synchronizer stages after it, so they have been
stable for at least two ``clk`` cycles. The result (read data and error) is held by the ``clk`` side while the
acknowledge is high and captured by the ``pclk`` side after its synchronizer. The crossings are bounded by
``set_max_delay`` in the constraints at one ``clk`` period, which keeps every data bit inside the two
synchronizer cycles of its qualifier.

The configuration master decodes ``apb_paddr[15:12]``, raises the ``cfg_req`` of that partition (or serves a top
register itself), and waits for ``cfg_ack``. It answers an unmapped unit with an error at once.

- The ``clk`` side starts only on a rise of the synchronized request. A request that is already high when the
  ``clk`` side leaves reset is ignored.
- If the synchronized request falls before the acknowledge, because ``presetn`` cut the transfer, the master
  drops ``cfg_req`` (a cancel), waits for its ``cfg_ack``, and returns to rest without raising the acknowledge.
- The ``pclk`` side raises a new request only while its synchronized acknowledge is low.
- The ``clk`` side's readiness (out of reset) crosses to ``pclk`` through ``fp_sync``. While it reads low, the
  ``pclk`` side ends every transfer with PSLVERR, and a transfer already waiting is ended with PSLVERR and its
  request dropped.

Reset tree
~~~~~~~~~~

``rst_n`` passes ``fp_sync`` in ``clk``. The synchronizer's output loads one register in the top, which resets
the top's ``clk`` logic, and in parallel one register beside each partition's ``rst_n`` pin. Each partition
registers its ``rst_n`` once more, so the partitions leave reset one edge after the top, and every copy with
equal delay. All
flops use synchronous reset, because ASAP7's scan flops have no asynchronous reset. With edge e the first to
sample ``rst_n`` low, the top's logic is reset from edge e + 3 and the partitions' from edge e + 4. The minimum
length of 32 ``clk`` cycles covers the synchronizer and the tree with margin, and 4 ``pclk`` cycles let the
``pclk`` side see the readiness fall, so that no request is left waiting for an acknowledge that cannot come.

After ``rst_n`` rises, the ``clk`` side's readiness rises after the fourth ``clk`` edge from edge r (the two
synchronizer stages, the top's reset register and the master's own register) and then crosses two ``pclk``
stages, so transfers are served from about 4 ``clk`` plus 3 ``pclk`` cycles after the rise. The interface
gives at least 8 ``pclk`` cycles, and at least 4 ``clk`` plus 4 ``pclk`` cycles, which covers this at any ratio.

``presetn`` passes ``fp_sync`` in ``pclk`` and resets the bridge, which drops a request in flight. The ``clk``
side can still see the cut request through its synchronizer for up to two ``clk`` edges after it falls, and
answer it, so the acknowledge of a cut transfer can still rise two ``clk`` edges after the request falls. That
acknowledge must have passed the bridge's synchronizer (two ``pclk`` cycles) before the bridge leaves reset, so
that the bridge waits for it to fall instead of taking it as the answer to its next request. With L the length
of ``presetn``, the bridge leaves reset about L after the request fell and then reads the acknowledge as it
stood at its synchronizer's input two ``pclk`` cycles before, so L must be at least 2 ``clk`` plus 2 ``pclk``
cycles. Each delay is counted in its own clock, and the larger of 8 ``pclk`` cycles and 4 ``clk`` cycles covers
that sum with at least 2 ``pclk`` cycles to spare at every ratio: 8 ``pclk`` cycles while the ``clk`` period is
at most twice the ``pclk`` period, and 4 ``clk`` cycles when it is longer. A cancelled
bucket command still finishing its index needs no cover, since the master starts nothing new until its
``cfg_ack``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 0.909 ns
     - 5.0 ns, asynchronous
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Crossings between ``clk`` and ``pclk`` occur only in the bridge and the reset synchronizers. Every flop is a
scan flop. Chains never mix clocks and never end on a synchronizer's first stage. Clock gates use the kit's ICG
cell behind ``fp_clock_gate``, with ``scan_en`` on its test enable. They gate the profile table, the age table
in groups of 32 meters, the configuration registers and the packer's delay line and class table. The flow's own
constraints leave ``scan_en`` free, so that shift paths get hold repair, and sign-off's modes hold it by case
analysis.

Floorplan
---------

The die is a strip of about 5:1. From west to east it holds the top's west region (APB bridge, reset
synchronizers, time stamp counter and configuration master), the packer, and policers 0 to 3, with channels of
10 um between partitions. The partitions use M1 to M6. The top adds M7, running north to south, so every
east-west wire of the top runs in one of two bands of at most 12 um. The north band carries the descriptor
fields, the time stamps and the colors, and holds the input, distribution and color registers. The south band
carries the configuration bus and the scan chains from the west edge, and at its west end holds the output
registers. The configuration read data of the five partitions is merged by OR along the band.

Descriptor pins lie on the east half of the north edge, grouped above their consumers, with the fields for the
packer and the pins for policers 0 and 1 nearest the centre. Extension-word pins lie on the west half of the
south edge, below the packer and policer 0. ``clk`` and ``rst_n`` enter at the middle of the north edge, and
APB, ``pclk``, ``presetn`` and scan pins are on the west edge. The partitions' data pins are on their north
edges, and their configuration and scan pins on their south edges.

A policer holds its eight SRAMs in a row along its south edge, in four mirrored pairs, each pair facing a shared
pin channel, with pipe 0's banks in the west half and pipe 1's in the east. Each pipe's datapath and age table
lie above its banks, and the profile table between the two. Utilization is the area of cells with taps plus
macros over the core area, without fill or decap, and is 53% in the policer and 58% in the packer. The outlines
follow from the first synthesis, recorded in the run records.

Power
-----

The partitions' grids end in horizontal M6 straps, which are their power pins. The top's grid uses M8 straps over
those M6 straps and M9 straps above, joined through M7 via stacks, with its own M1 to M6 grid in the bands and
channels. The chip is taken to feed each rail from bumps on a 50 um grid, the two rails offset by 25 um, so the
top's static drop is judged from feed points under each bump's 16 um pad on M9. The 3% budget per rail is split
into 2.5% at the top and 0.5% in each partition, since their drops add. Each SRAM counts 2.0 mW in total.

Timing
------

The SRAM's Liberty has one set of tables for every corner, so sign-off derates it by 10%, and every figure that
rests on it is an estimate. Its clock-to-output is 218 ps before derate, and its inputs need 50 ps of setup and
hold. The SRAM clock pins are tapped early in each partition's tree so that every SRAM input has at least 15 ps
of hold slack without delay cells. Cross-level paths are register to register with one boundary, so the top's
tree delivers ``clk`` to each partition's pin early by the clock latency of that partition's port registers, and
the registers on both sides of every boundary see the clock within 40 ps of each other at SS and at FF. The
layouts are held to 30 ps, which leaves 10 ps for the spread of the top's own registers to grow in an ECO. The
tree builder balances a partition's pin to the latest register of its timing view, so a buffer before the pin
makes up the difference where it halves the error (21 ps for the packer; the policers' 13 ps is smaller than one
buffer's delay and is left). The flow repairs slew
with a 20% margin and hold with a 5 ps margin at both corners. It uses RVT and LVT, with SLVT only where a path
needs it, below 25% of cells. No multicycle path is used. The refill product and the loop are the paths to
watch.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - policer cells
     - estimate 24,000, first synthesis with 8 profiles (run record *Trial netlist, all levels placed*)
     - about 24,489
   * - packer cells
     - estimate 18,000, first synthesis (same record)
     - about 8,245
   * - top cells
     - estimate 8,000, first synthesis (same record)
     - about 3,165
   * - policer core
     - (4,423 um2 of placed cells with taps + 8 x 280.9 um2 of memories, from their LEF) / 0.53
     - 130.6 x 96.1 um, 53.1%
   * - packer core
     - 1,743 um2 of placed cells with taps / 0.58, width set by its 460 north-edge pins at 0.096 um
     - 46.4 x 64.8 um, 57.9%
   * - top outline
     - west region 11 um, packer, four policers and 10 um channels in x, the policer height and two bands of
       at most 12 um in y
     - 634.7 x 122.0 um, 5.2:1
   * - partition port budget
     - the top's side of a boundary: clock-to-output about 60 ps, buffered wire across a channel and band up
       to about 300 um, and margin, within 450 ps, which leaves the partition 909 - 450 - 30 = 429 ps
     - 450 ps outside, each way
   * - memory clock tap
     - 50 ps of hold at the memory inputs, plus 15 ps of slack so that the B0 ECO needs no buffer there
     - own branch from the tree root
   * - latency
     - the register chain of Data flow and latency, from the input register to the output register
     - 17 cycles

The packer and the top came out far below their estimates because the estimates were off, not the design, and
no logic was added to reach a size.

The utilization targets, 53% for each policer and 58% for the packer, apply at placement, before the clock tree,
the stage at which the cores were sized. Utilization there is the area of the placed cells with their taps, plus
the memories, over the core, without fill or decap, and it must lie within 1 point of the target. The placed
databases give 53.2% for the policer (4,423.5 um2 of cells with taps and 2,247.2 um2 of memories over
12,550.6 um2) and 57.9% for the packer (1,742.6 um2 over 3,009.3 um2). The clock tree, repair and the B0 ECO
add cells later, so the routed figure is reported without a limit: 54.4% and 61.2% in A0 (1.2 and 3.3 points
above placement) and 54.7% and 61.6% in B0. The top has no utilization target.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same RTL laid out again at a ``clk`` period of 0.833 ns, for the same slot in the chip.
It keeps the outlines, partition outlines, pin sides and channels of the 1.1 GHz grade, and from its first run
it keeps the B0 stepping's 10 ps of hold uncertainty and 100 ps of maximum transition on every net. Function
and latency do not change. Each level's constraints take the period, the uncertainty, the transition limit and
the budgets from one table of both grades, so the grades cannot drift apart.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition port budget
     - the share of the cycle kept: 450 of 909 ps is 49.5%, and the top's side (clock-to-output, up to about
       300 um of buffered wire and margin) fits in 412 ps, which leaves the partition 833 - 412 - 30 = 391 ps
     - 412 ps outside, each way
   * - descriptor input, extension-word output
     - 410 and 455 ps of 909 ps, at the same share of 833 ps, since the neighbouring stages close at the same
       clock
     - 376 ps, 417 ps
   * - SRAM power
     - 2.0 mW at 1.1 GHz scaled with the access rate, 2.0 x 1.2 / 1.1
     - 2.19 mW
   * - expected static drop at the top
     - 2.26% at 1.1 GHz, with about 9% more current
     - about 2.46% of 2.5%, before the faster cells add their own
   * - clock tree
     - clock slew at every tree pin, boundary skew between the registers on both sides of a partition's pins
       at SS and FF, as at 1.1 GHz
     - 100 ps, 30 ps
   * - memory clock tap
     - the register tree is about 30 ps shorter than at 1.1 GHz and hold uncertainty is 10 ps, so the memories'
       branch is fed from the clock pin's net through a tap buffer beside the root buffer, with SLVT buffers,
       to keep 15 ps of hold slack at the memory inputs without delay cells
     - own branch from the clock pin

The cores keep the 1.1 GHz outlines, which 53% (policer) and 58% (packer) sized from the 1.1 GHz netlists. The
grade's netlists are larger, since synthesis at 0.833 ns spends area on speed, so its utilization follows from
them and has no target of its own. Both figures are reported beside those of the 1.1 GHz grade.

Late change
-----------

The B0 stepping tightens hold uncertainty to 10 ps and the maximum transition to 100 ps on every net. It is an
ECO on each routed A0 database, which adds hold buffers and repairs slew without touching the RTL, macros, pins
or clock tree, and stays within 3% of each level's instances.

The A0 databases stay as make rebuilds them. The B0 constraints of each level source the A0 ones and then set
the hold uncertainty of every clock to 10 ps and the maximum transition of the design to 100 ps. The ECO reads
the routed A0 database with its extracted wires, takes out the fill, locks every other cell, repairs slew where
the 100 ps limit is missed and hold with the usual 5 ps margin at SS and FF, and places only the new cells.
The nets of new or resized cells lose their wires and are routed again, and the final stage then fills the
rows, streams the GDS and writes the views of each corner. The partitions are taken first, so that the top's
ECO reads their B0 views. The ECO fails when more than 3% of the level's instances are added or resized, when
placement is illegal, or when any slack is negative.

Each level has a B0 sign-off configuration with the same limits and the B0 constraints. Its frozen table holds
ports, pins and their order, the outline, the clock tree, the logic and the placement of every A0 cell to the
A0 database, and a goal holds the cells added or moved to 3% of the placed cells.

Spare cells and stepping C0
---------------------------

B0 has no spare cells, so no change of function could be made in metal alone. Stepping C0 is a base-layer
stepping of B0 that adds spare clusters at every level, and stepping C1 is the first metal-only change, made on
C0. Both keep B0's 10 ps of hold uncertainty and 100 ps of maximum transition, which their own limits state.
The 1.2 GHz grade gets neither the spares nor the change.

A spare set holds each combinational kind once, in RVT cells of the kit, and its own tie cell:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 0.044
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 0.073
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 0.087 each
   * - AO22, AOI22
     - ``AO22x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - 0.131, 0.146
   * - XOR2, XNOR2
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 0.175 each
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 0.044

A set takes 0.96 um2. Every input of a set is tied low through the set's own tie cell, and every output is
open. A cluster holds a number of sets and at most one flop (``SDFHx1_ASAP7_75t_R``). Clusters lie on a grid
whose pitch is the largest that fits the core in whole steps below 25 um (28 um at the top, whose cells lie in
two bands), so that every standard cell lies within 20 um of a complete cluster, while each cluster stays the
only one within reach of some cells. A grid point that no standard cell lies within 20 um of gets no cluster,
and after placement a cluster goes when every cell it serves lies within 19 um of another, the 1 um kept for
the repair cells that come later. The sets per cluster give the level's share of its standard-cell area:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Sets a cluster
     - Spare area
   * - policer
     - 6 x 4 points, 21.8 x 24.0 um
     - 22
     - 4
     - 92.0 um2, 2.0% of 4,619 um2
   * - packer
     - 2 x 3 points, 23.2 x 21.6 um
     - 6
     - 6
     - 35.0 um2, 1.9% of 1,855 um2
   * - top
     - 23 x 5 points, 27.5 x 24.0 um
     - 58
     - 1
     - 62.4 um2, 4.9% of 1,274 um2

The top's cells lie along two bands of about 634 um, beside the west region under the packer and in the
channels, so its share is about twice a partition's. Instance names start with ``spare_`` (``spare_N_KINDS``,
cluster N, set S), and the tie nets are ``spare_N_lowS``. Spares count in power, utilization, the Vt mix and
every other figure of their level.

A spare flop joins a leaf net of the clock tree in C0 and is placed beside the net's sinks, because C1 freezes
the tree's sinks and a later change could not add one. It joins only a net driven by a tree buffer, with no
memory or partition on it, whose nearest sink lies within 10 um of the cluster, whose clock pins have at most
70 ps of slew, and whose sinks have at least 15 ps of hold slack, which leaves the 5 ps repair margin after the
extra load. Otherwise the cluster has no flop. The flop's data, scan input and scan enable are tied low and its
output is open. Spare flops are on no scan chain, so a flop that a later change takes into use is not tested by
scan.

C0 is made on each routed B0 database in one layout session, from the partitions to the top. The session
takes out the fill, locks every B0 cell, places the clusters at their grid points and legalizes only them, and
routes their tie nets and the leaf nets that gained a flop. One repair round as in B0 follows, which may add
hold and slew cells only, named ``c0_*``. No B0 cell is moved or resized and the RTL does not change. The final
stage fills the rows again. Each level's C0 configuration holds its ports, pins, outline, clock tree, logic and
the placement of every B0 cell to B0's final layout, with the spares excepted by name, since their flops add
sinks to the tree.

Stepping C1
-----------

C1 gives a drop precedence over a remark (interface, Drop and remark in stepping C1). It changes only the packer. Its policers are
C0's, and its top is C0's top with the packer's C1 views. The released RTL stays as it is. C1's lane is a patch
that make applies to a copy of ``fp_packer_lane.sv``, and only C1's design descriptions name the copy, because
sign-off places a hardened block without a parameter override and a design description sets defines only. The
reference model and the testbench take the define ``FP_STEPPING_C1``, which only C1's descriptions set.

On the routed C0 packer the change needs, in each lane, the next value of the drop flag (fields register bit
21), the data inputs of the remark flag (bit 20) and of the four class bits after remarking (bits 27:24), and
the class as received (bits 31:28):

.. list-table::
   :header-rows: 1

   * - New gate
     - Spare kind
     - Function
   * - ``drop_L``
     - buffer
     - the drop flag's next value, so that the flag's own net keeps its load
   * - ``keep_L``
     - inverter
     - not ``drop_L``
   * - ``remark_nL``
     - inverter
     - the old remark flag's next value, inverted
   * - ``remark_L``
     - NOR2
     - ``drop_L`` nor ``remark_nL``, into the remark flag
   * - ``class_L_B``
     - AO22
     - ``drop_L`` and class as received, or ``keep_L`` and the old class bit, into class bit B

That is 16 spares in the packer. The spare mapping stage takes the change list, maps each new gate onto the
nearest free spare of its kind (one whose output has no net), rewires the spare's inputs from its tie net to
their sources and its output to the flop, and routes only the changed nets. Every other routed net is held
for the route as a special copy of its own wires, which the routers leave alone and route around, so it keeps
its C0 wires. The same stage serves the next change with a new list. Every cell keeps its master, place and
orientation, fill included, which C1's limits hold against C0's final layout. A mapping is accepted on a
whole-level timing run at SS and FF with 10 ps of hold uncertainty in the flow's constraints, in which scan
enable is free so that functional and shift paths are both timed, with no slew over 100 ps and no route
violation. Hold at FF is the likelier miss on the short path from the delay line's last register through one
AO22, and a spare buffer is its remedy. A mapping that misses changes (another spare, a spare buffer, another
decomposition), and the base layers stay as they are. Equivalence is proved against the resynthesized C1 RTL.

Derivative R2
-------------

R2 places C1's design in a slot of about 3:2 between the same neighbours, with the same edges for descriptors,
extension words, APB and scan. Its partitions are C1's as they stand: four copies of the C0 policer and the C1
packer, with their layouts, abstracts and timing views unchanged byte for byte. The top's netlist is C0's, so
the function is C1's and the latency stays 17 cycles. Only the top is implemented again, with the strip's
stages and the settings in which R2 differs (flow/settings/fernleaf_pol_r2.tcl), against the B0 constraints
that C1 keeps. Clocks, modes, resets, port names and every other target are the strip's.

Outline
~~~~~~~

The policers stand in two rows of two, east of a west column. Partition corners stay on the strip's grid of
2.16 um in y and 0.432 um in x, so every partition pin lands on a track of the top in either orientation. The
north row is mirrored about its horizontal axis (``MX``), so the data pins of all four policers face the band
between the rows, the spine. The spine is five steps of the grid, 10.8 um, since six (12.96 um) would break the
12 um rule for channels and bands. The near policers, ``u_pol0`` and ``u_pol1``, stand in the north row beside
the configuration master; ``u_pol2`` and ``u_pol3``, whose configuration passes the relay, stand in the south
row. The packer stands in the west column with its north edge, which carries all its data pins, at the spine's
west end, 1.08 um below the policers' edge as in the strip. The west region lies above it and the extension-word
registers below it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - width
     - core margin 1.08, west band 11.016, packer 48.6, two channels of 10.152 and 10.26 (the 0.432 um grid), two
       policers of 132.732, halo 1.08 and core margin 1.08
     - 348.732 um
   * - height
     - south band 10.8 (with the core margin), two policers of 99.36, spine 10.8, north band 11.88
     - 232.200 um
   * - outline
     - within the goal of 81,334 um2 (the strip's 77,461 um2 plus 5%)
     - 80,975.6 um2, 1.50:1
   * - partition places
     - ``u_pack`` (12.096, 41.040) ``R0``; ``u_pol0`` (70.848, 120.960) and ``u_pol1`` (213.840, 120.960)
       ``MX``; ``u_pol2`` (70.848, 10.800) and ``u_pol3`` (213.840, 10.800) ``R0``
     - corners in um

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins
   * - north
     - 173.8 to 173.9
     - ``clk``, ``rst_n``
   * - north
     - 176.4 to 236.4
     - ``desc0_data[71:0]``, ``desc1_data[71:0]``, the fields that only the packer's feed takes
   * - north
     - 237.4 to 249.4
     - valid bits and ``desc*_data[87:72]`` (length and color), which every feed takes
   * - north
     - 251.4 to 269.4
     - meter indices of ``u_pol0`` (``[97:88]``) and ``u_pol2`` (``[117:108]``), the west column of policers
   * - north
     - 294.4 to 312.4
     - meter indices of ``u_pol1`` (``[107:98]``) and ``u_pol3`` (``[127:118]``), the east column
   * - south
     - 14.1 to 110.8
     - ``ext0_vld``, ``ext0_data``
   * - south
     - 112.8 to 172.4
     - ``ext1_vld``, ``ext1_data``
   * - west
     - 2.0 to 12.5
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - west
     - 123.0 to 169.0
     - ``presetn``, ``pclk`` and APB, beside the west region

North and south pins are on M5 and west pins on M4, as in the strip.

Wires against tracks
~~~~~~~~~~~~~~~~~~~~

The spine and the north band are each 10.8 um of core, which gives 675 tracks on the horizontal layers M2, M4
and M6 (394 on M4 and M6), of which the top's rails and straps take 49 to 65. The plan routed the packer's feed
inputs (about 170 wires) over the north band and down the west column, because with them the spine was
estimated at about 246 nets on its 390 tracks of M4 and M6. Placement put the packer's feed registers in the
spine's west half instead, between the input registers and the packer, and the count at the spine's busiest
point stays well below the strip's north band, so no fence holds them in the north band. The counts below are
nets whose global routes cross a line across the channel, at the busiest of the positions 5 um apart
(``make channel-tracks`` and ``make channel-tracks-r2``).

.. list-table::
   :header-rows: 1

   * - Channel
     - Busiest point
     - Nets
     - Free tracks
     - Use
   * - strip, north band
     - x = 60 um, at the packer's north-east corner
     - 329
     - 610
     - 54%
   * - R2, spine
     - x = 65 um, its west end
     - 202
     - 610
     - 33%
   * - R2, spine between the rows
     - x = 190 um
     - 201
     - 626
     - 32%
   * - R2, north band
     - x = 215 um
     - 188
     - 612
     - 31%

In R2 the packer's north-east corner (x = 60 um, in the west column) is crossed by 310 nets, against the strip's
329 there. Global route of R2 ends without overflow.

Power
~~~~~

The bumps on their 50 um grid centred on the die give R2 35 VDD and 30 VSS bumps, against the strip's 39 and 36,
for the same 112.5 mW. At the strip's straps the top's VDD drop of 2.26% would scale to about 2.5%. R2's M8 and M9
straps therefore stand at half the strip's pitch (1.6 um wide, 1.0 um apart, every 5.4 um), which puts about
twice as many straps under each pad: 1,615 VDD and 1,445 VSS feed points against 867 and 816. The M5 to M7
straps and the partitions' grids are the strip's, and the top's M7 straps meet the mirrored row's M6 straps as
they lie. On the placed floorplan, the project's own estimate of the drop (``make placed-drop-strip`` and
``make placed-drop-r2``, partitions at their own sign-off power, no partition grid modelled) gives R2 0.47% on
VDD and 0.48% on VSS against the strip's 0.67% and 0.68%. The estimate reads about 3.5 times below sign-off on
the strip's final layout, so it serves only to compare grids. Sign-off's static drop of the routed R2 top is
1.46% on VDD and 1.31% on VSS, against the strip's 2.26% and 1.85%.

Clock tree and spares
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the north edge, and the tree is built as in the strip, with the partitions'
pins early by their port registers' latency. Only the packer's pin gets a buffer (24 ps of the 21 ps wanted);
the policers' 13 ps stays below one buffer's delay. The top's spares follow the C0 plan at the top: one set a
cluster on a grid of 13 x 9 points of 26.66 x 25.56 um, 57 clusters after those that served no cell were taken
out, 521 spares of 57.8 um2 (4.6% of the top's other 1,257 um2 of standard cells) with 8 flops on leaf nets, on
no scan chain, and every standard cell within 18.5 um of a complete cluster. One repair round of hold and slew cells (``r2_*``) follows the spares, as C0's does.
