Nyons-FVU test
==============

Nyons-FVU is tested in two ways. Memory BIST checks the 19 SRAM macros in the functional clock
and is run by software over the AXI4-Lite register port, at bring-up or in the field. Full scan
covers the flip-flops of the logic and is run by the SoC's tester through 24 chains. The
register map and the BIST behaviour seen at the ports are in the Nyons-FVU interface note
(sections Register port and BIST), the March C- algorithm in the Nyons-FVU plan (section
BIST).

Memory BIST
-----------

``fvu_memory_bist`` runs March C- on all 19 macros in parallel, over their 256 addresses, with
an all-zero or all-one word:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

That is 2,560 operations. The controller sends address, write enable, chip enable and the data
bit through one register stage at each of the four macro groups (quarter, half, inset and the
radial table). Each macro's wrapper switches the macro's inputs to this bundle while the run
lasts, compares its whole capture register with the expected word two cycles after each read
and keeps a sticky fail bit. The run ends with a drain of five cycles, in which the last
compares land, and the fail bits are then copied into ``BIST_RESULT``.

The registers used are:

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - field
     - use
   * - 0x040
     - ``BIST_CONTROL``
     - [0] ``start``
     - write 1 to start a run
   * - 0x008
     - ``STATUS``
     - [0] ``display_active``, [2] ``bist_busy``, [3] ``bist_done``, [4] ``core_reset``
     - conditions for a start, progress
   * - 0x00C
     - ``EVENTS``
     - [1] ``bist_end``
     - set at the end of a run, write 1 to clear
   * - 0x010
     - ``IRQ_ENABLE``
     - [1]
     - raises ``irq`` at the end of a run
   * - 0x044
     - ``BIST_RESULT``
     - [18:0]
     - 1 where a macro failed in the last run

The procedure is:

1. Clear ``CONTROL.display_enable`` and wait until ``STATUS.display_active`` is 0, which the
   core takes at the start of the next frame. ``STATUS.core_reset`` must read 0.
2. Optionally clear ``EVENTS.bist_end`` and set ``IRQ_ENABLE[1]``.
3. Write 1 to ``BIST_CONTROL.start``. The write is answered OKAY when the run starts and
   SLVERR (and ignored) while the core is in reset, the display is active or a run is going on.
   An accepted start clears ``BIST_RESULT`` and ``STATUS.bist_done``.
4. Wait for ``STATUS.bist_done``, ``EVENTS.bist_end`` or ``irq``. While the run lasts, table
   writes and further starts are answered SLVERR, the layer readies are low and no frame
   starts.
5. Read ``BIST_RESULT``. A 0 bit is a macro that passed.
6. Write the radial table again and let the line buffers refill from the next frame, since
   the run overwrites every macro.

A run takes at most 2,700 core cycles. In the bench's bist run a run took 2,568 cycles, all 19
macros passed and every injected fault was found (self-checking testbench, RTL 5bad727). At
941 ps per cycle that is 2.42 us.

The fail bits are, from bit 0:

.. list-table::
   :header-rows: 1

   * - bits
     - macros
   * - 0 to 7
     - ``quarter_line[0:7]`` (fakeram_256x128)
   * - 8 to 15
     - ``half_line[0:7]`` (fakeram7_256x256)
   * - 16, 17
     - ``inset_line[0:1]`` (fakeram_256x128)
   * - 18
     - ``radial_table`` (fakeram7_256x32)

BIST runs in the func clocks with ``test_mode`` and ``scan_en`` low. The block's bist SDC times
the BIST bundle into the macros at the core period, so no other clock or pin setting is needed.

Scan
----

After synthesis every flip-flop except those of the two reset synchronizers is swapped for a
scan flip-flop (SDFH, which has only an inverted output), and placement stitches them into 24
chains from ``scan_in[i]`` to ``scan_out[i]``. On run r34 with ECO 1 and ECO 2 the chains hold
22,642 flip-flops, 943 or 944 each. The six synchronizer flip-flops
(``u_core_reset.stage_q[2:0]`` and ``u_axi_reset.stage_q[2:0]``) stay out of the chains.

Each scan flip-flop inverts, so a chain of 943 stages inverts from ``scan_in`` to ``scan_out``
and a chain of 944 does not, unless repair placed an inverter on the way. On run r34 with
ECO 1 and ECO 2 the 14 chains of 943 invert and the 10 chains of 944 do not. The chain file
gives this per chain and per cell. It is generated from the routed database by
``make handoff`` (``flow/handoff_scan.tcl``) as two tables:

- ``handoff/scan/scan_chains.csv``: chain, scan-in port, scan-out port, length and whether
  the chain inverts;
- ``handoff/scan/scan_chains_cells.csv``: for every cell its chain and position (1 is next to
  ``scan_in``), instance and cell name, whether the value at its SI pin is the scan-in value
  inverted, and whether its stored value leaves ``scan_out`` inverted.

The chain file belongs to the database it was generated from and must be taken from the same
delivery as the netlist.

The pins are set as follows:

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clock on ``clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``, 10 ns
   * - capture
     - 1
     - 0
     - one or more pulses
   * - functional, BIST
     - 0
     - 0
     - ``clk``, 941 ps

``test_mode`` opens every clock gate through its test enable and holds both synchronized resets
inactive, so the whole block, the AXI domain included, is clocked directly by ``clk`` and no
reset acts during shift or capture. ``rst_n`` must be held high. ``axi_phase`` has no effect
while ``test_mode`` is 1. The chains shift on the rising edge. The shift SDC times every port
against ``scan_clk`` with 4 ns budgets. Capture is not timed by an SDC of the block, so a
capture at the core period is not covered by sign-off.

The SRAM macros are not in the chains. Their read data enters the capture registers, which are
scanned, so a capture after a shift sees whatever the macros hold. The test pattern generator
must treat the capture registers' D inputs from the macros as unknown (X) sources.

The bench ``tests/scan_shift_tb.v`` shifts 1,144 bits through every chain of a netlist and
checks each chain's length and inversion against the trace. It passes on the final netlist of
run r34 with ECO 1 and ECO 2 (``make own-scan``, one of ``make own-checks``).
