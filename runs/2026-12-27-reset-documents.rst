Reset lengths at other clock ratios, and outcomes at the ports
==============================================================

The Fernleaf-POL interface, the integration notes and the specification were corrected where they stated a
reset rule that holds only at the rated clocks, or left an outcome at the ports unstated. RTL, constraints, flow
and layouts are unchanged, so every figure of release 1.4 stands. The cases below were found in simulation of
the released RTL (and of stepping C1's, with the same result) on benches outside the project's run list. They
were not run again for this change, and no run of the project's bench reaches them, because it keeps ``pclk`` at
5.0 ns, slower than ``clk`` (Fernleaf-POL verification, Weaknesses).

Minimum length of ``presetn``
-----------------------------

With ``clk`` at 2.0 ns and ``pclk`` at 0.5 ns, ``presetn`` fell at 1,902,243 ps while a STAMP read was in its
access phase, with the request already in the ``clk`` side's synchronizer, and rose exactly 8 ``pclk`` cycles
later, at 1,906,244 ps. A write of 0x16 to TAG started in the next ``pclk`` cycle and completed at
1,908,729 ps after 2 wait states with PSLVERR 0, yet TAG still read 0x14. A read of policer 1's PROF_CIR in
place of the write returned the cut STAMP read's data with PSLVERR 0. The same happened at ``clk``/``pclk``
periods of 5.0/0.909, 0.909/0.2, 0.909/0.227, 1.2/0.3 and 4.0/1.0 ns, and not at 3.0/1.0 ns or with ``clk``
faster.

The ``clk`` side can still see a cut request for up to two ``clk`` edges after the bridge drops it, and answers
it (the configuration master goes from DECODE to DONE). After 8 ``pclk`` cycles the bridge left reset, found its
synchronized acknowledge still low, started the next request and took the late acknowledge as its answer. The
old derivation added two ``clk`` cycles into a count of ``pclk`` cycles, which holds only at the rated ratio.
The minimum is now 8 ``pclk`` cycles and 4 ``clk`` cycles, derived with each delay in its own clock (L at least
2 ``clk`` plus 2 ``pclk`` cycles, covered by the larger of the two with 2 ``pclk`` cycles to spare). Held for
that length, the case above was served correctly at ratios from ``clk`` as fast as ``pclk`` to ``clk`` 13 times
slower, and cuts of every kind of transfer, bucket commands waiting for a slot included, at ratios up to
``pclk`` 3.6 times faster than ``clk``.

First transfer served after ``rst_n``
-------------------------------------

With ``clk`` at 2.0 ns and ``pclk`` at 0.5 ns, ``rst_n`` held for its minimum and a TAG write set up in the
j-th ``pclk`` cycle after the rise, j = 8 to 14 ended with PSLVERR and changed nothing, and the first write
served was j = 15 or 16 with the clocks' phase. At 5.0/0.909 ns it was j = 20 or 21, at 0.909/0.3 ns j = 12,
and at the rated clocks j = 8. The ``clk`` side's readiness rises after the fourth ``clk`` edge from edge r and
then crosses two ``pclk`` stages, so service starts about 4 ``clk`` plus 3 ``pclk`` cycles after the rise. Eight
``pclk`` cycles cover that only while ``pclk`` is at most about 1.7 times as fast as ``clk``. Refusing is safe,
so the interface now serves transfers from at least 8 ``pclk`` cycles and at least 4 ``clk`` plus 4 ``pclk``
cycles after the rise.

Outcomes that were unstated or stated twice
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Before
     - Now, as the design behaves
   * - transfer set up after edge e
     - PSLVERR once the APB side had seen the reset, within 4 ``pclk`` cycles of e (about 3 ``clk`` plus 2
       ``pclk`` cycles when ``clk`` is the slower)
     - PSLVERR and no change, at every ratio
   * - first stamp after ``rst_n``
     - from zero, at no given edge
     - the descriptor taken at r + 3 carries stamp 0
   * - ``extN_data`` after ``rst_n``
     - zero, at no given edge
     - 0 with ``extN_vld`` = 0 from e + 4 until a descriptor taken at r + 3 or later comes out
   * - bucket read with last index below the first
     - refused by one sentence, served by another
     - served, the last index ignored; the refusal is a bucket write's
   * - ``apb_pready`` after ``presetn`` falls
     - low from the third ``pclk`` edge
     - sampled low from the fourth, so a transfer can still complete at the third
   * - descriptor dropped at e - 13 to e - 6
     - has updated its meters' tokens
     - has updated its meters, T included
   * - BKT_STATUS after a command cut by ``presetn``
     - a cut write stops, and a cancel sets the cancelled bit
     - unchanged if the command had not started, as a normal end if it had finished, and the cancelled bit
       if it was stopped, a cancelled read loading nothing
   * - BKT_RD_* after a read that times out
     - unstated
     - unchanged

Verification
------------

The bench's acceptance is unchanged. It still accepts either outcome for a transfer set up within 4 ``pclk``
cycles after edge e, where the interface now gives PSLVERR, and runs every test at ``pclk`` 5.0 ns. Both are
listed among the weaknesses in the Fernleaf-POL verification, whose description of ``test=handshake`` was also
corrected (``clk`` at 2.5 ns is half the ``pclk`` period, not slower than it).

Frozen check of the C1 top, tried again
---------------------------------------

Sign-off 1.6d was run with ``--only frozen`` on the C1 top, rebuilt from an empty build folder with
``make -j3 THREADS=4`` on commit ``bbcdf5b``. It stopped as before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: ...]

On the same build, ``make check-c1-top`` passed (the C1 top's final DEF equals C0's) and
``make check-c1-top-bad`` refused the copy with one cell moved. The ``tool:`` rows stay, with that check in
their place.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``b43cffe`` with an empty HOME passed 64 of 64 steps in 1,007 s. A first run
from a folder with no locked limits beside it failed the 1.2 GHz grade's three lock steps, which then had
nothing to compare, as a check that cannot run must, and passed the other 61.
