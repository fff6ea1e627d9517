Integration notes
=================

Pileus-RMDEC is delivered as one hardened block, ``rmdec``, with its GDS, LEF,
Liberty at the three corners, the final netlist, SPEF and the SDC of each
mode. These notes are for the chip team that places it.

Placement and pins
------------------

- The LLR port (``llr_valid``, ``llr_data``, ``llr_ready``) is on the west
  edge, the message port on the east edge, AHB-Lite with ``hclk``,
  ``hresetn`` and ``irq`` on the north edge, and ``clk``, ``rst_n`` and the
  test ports on the south edge.
- Signals use Metal1 to Metal5. The supply pins are the TopMetal2 stripes of
  VDD and VSS. Nothing of the chip should route over the block below
  TopMetal1.

Timing at the boundary
----------------------

The block's constraints assume each interface's budget below, counted from
the mean clock arrival at the block's registers.

==================  =====  ======================  =============================
Interface           Clock  Outside delay           Note
==================  =====  ======================  =============================
LLR port            clk    5.2 ns in, 5.2 ns out   the demapper drives late and
                                                   samples ready early
Message port        clk    3.6 ns in, 3.6 ns out
AHB-Lite, irq       hclk   5.0 ns in, 5.0 ns out   ``hresetn`` included
==================  =====  ======================  =============================

Every port is timed with an sg13g2_buf_4 driver and a 20 fF load. ``clk`` and
``hclk`` are asynchronous to each other, and the block synchronizes every
signal that crosses between them.

Resets
------

``rst_n`` may be asserted at any time and released asynchronously; the block
synchronizes its release. ``hresetn`` must be released in step with ``hclk``,
as AHB-Lite requires. Each reset has a minimum low time, given in the
interface specification, section Resets.

Test
----

In scan test, ``test_mode`` is 1 throughout and ``scan_en`` selects shift.
There are 16 chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk`` and chain 15 on ``hclk``. Both clocks shift at 40 ns.
