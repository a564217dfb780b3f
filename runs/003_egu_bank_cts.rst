Run 003: bank clock tree, SRAM clock pins
=========================================

The first trees of ``egu_bank`` were built with the five SRAMs' clock pins
(``clk`` of the conflict table, ``wclk`` and ``rclk`` of each partial-sum
macro) taken off ``clk``, so that the tree builder balanced the 5,267 scan
flops alone. The question was how to put the macros back on the tree.

In the first run each macro clock pin was joined to the leaf net whose driver
stood nearest to it. The pins' load (25 fF each, two on a partial-sum macro)
slowed those leaves, and the registers on them with it:

.. code-block:: text

   clk SS: 5272 registers, latency mean 224.4, least 215.2, most 297.7 ps
     170.7   network latency u_sums.g_macro[0].u_sums.u_macro/rclk     (FF, mean 123.8)

In the second run each macro got a BUFx4 of its own, fed from the net ahead of
the nearest leaf buffer. The nearest leaf was in a lane's gated branch, so the
macros were clocked through a lane's ICG, and the BUFx4 drove 50 fF with a
163 ps slew:

.. code-block:: text

   ^ u_sums.g_lane[2].u_adder.g_stage_gate[0].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
   ^ clock_macro_buffer_2/Y (BUFx4_ASAP7_75t_L)   cap 50.42  slew 162.59
   u_sums.g_macro[1].u_sums.u_macro/rclk  304.5 ps at SS, mean 224.8

The fix searches only the ungated part of the tree, from the old clock net
through buffers, for the nearest leaf buffer, and gives each macro a BUFx12f
fed from that leaf's input net. The macros are then one buffer below the same
branch as the registers around them.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock against the register mean
     - Hold buffers
     - Setup slack at SS
     - Hold slack at FF
   * - Leaf nets
     - +47 ps at FF, registers up to +73 ps
     - 1,816
     - 108.2 ps
     - 10.0 ps
   * - BUFx4 behind the nearest leaf
     - +35 to +80 ps
     - 1,989
     - 139.5 ps
     - 10.0 ps
   * - BUFx12f on the ungated tree
     - +1 to +28 ps
     - 1,531
     - 118.9 ps
     - 10.0 ps

The figures are from estimated parasitics after the tree. Most hold buffers
serve the scan shift paths (flop to SI), which the flow times for hold because
it frees ``scan_en``. The fakeregfile hold time of 50 ps takes about five more
buffers on each input.
