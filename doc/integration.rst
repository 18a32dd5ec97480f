..
   ===========================================================================
   integration.rst    Camden-MRC board and host integration notes
   ===========================================================================

##############################
Camden-MRC integration notes
##############################

1. Package and pads
===================

The die is square with 72 pads on four sides, 18 on each: 48 signal pads,
12 core supply pads and 12 pad-ring supply pads. Link inputs sit on the west
and south edges and link outputs on the east and north edges. Every output
uses ``sg13g2_IOPadOut30mA`` into the 10 pF board load, and every input uses
``sg13g2_IOPadIn``.

The pads are assigned to the sides as below.

======  ===========  ===========  ============================================================
Side    Core supply  Ring supply  Signals
======  ===========  ===========  ============================================================
West    2            2            ``clk_link``, ``rx_valid``, ``rx_last``, ``rx_data[15:5]``
South   4            4            ``rx_data[4:0]``, ``tx_credit``, ``clk_core``, ``rst_core_n``, ``rst_link_n``, ``scan_en``
East    2            4            ``tx_valid``, ``tx_last``, ``tx_data[15:6]``
North   4            2            ``tx_data[5:0]``, ``rx_credit``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
======  ===========  ===========  ============================================================

A VDD and VSS pair sits at the center of every edge, and the north and south
edges carry a second pair. The core supply nets are ``VDD`` and ``VSS`` and
the pad ring's are ``IOVDD`` and ``IOVSS``.

2. Power-up and resets
======================

At power-up the board must hold ``rst_core_n``, ``rst_link_n`` and ``trst_n``
low together for at least 200 ns (8 link cycles) with all three clocks
running, and then release them. ``trst_n`` must take part, because it clears
``test_mode`` and the MBIST enable, and a ``test_mode`` left at 1 would feed
both clock trees from ``tck``.

In operation each reset may be pulsed alone for at least 200 ns. A pulse of
``rst_link_n`` restarts the link and keeps the configuration and the bursts
in progress. A pulse of ``rst_core_n`` also clears the datapath and the
registers.

3. Host protocol
================

The host drives both link reset pins. At every release it zeroes its own
receive and transmit counts, waits for the first ``rx_credit`` pulse, and
only then grants its transmit buffer by ``tx_credit`` pulses. The chip
returns 32 receive credits after each release.

The host sends the sample packets of one instant in antenna order, 0 to 3,
with all 16 channels in each. Configuration packets may be sent between
sample packets at any time. At most one register read may be outstanding.
Transmit packets are two words long, and the host may withhold transmit
credit at any time without stopping the receive side.

Before a March run through the TAP, the host should stop the sample stream.
After it, the MBIST enable must be cleared and ``rst_core_n`` pulsed, because
the run leaves the SRAM contents undefined.
