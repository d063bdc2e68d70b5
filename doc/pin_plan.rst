Pin and bank plan
=================

The digitizer uses 112 port bits of the LFE5U-85F-8BG756 in seven banks. The two ADCs sit on
opposite sides of the die, each alone in its lower side bank, so that its bit clock reaches all
of its lanes on the bank's edge clock. The trigger pairs and ADC L's set-up share the upper left
bank, ADC R's set-up has the upper right bank, and the 3.3 V interfaces (SDRAM, RGMII, PHY
management and the oscillator) fill the two top banks. The board monitor and the LEDs take the
bottom bank. Image A and image B use the same pins, because every port belongs to the shell.

The plan is generated, never edited by hand. ``flow/pinplan.py`` reads the package pins and
their banks from the Trellis database of the LFE5U-85F (``iodb.json`` under the database folder
installed beside ``ecppack``, or the folder named by ``TRELLIS_DB``) and writes
``constraints/dgtz.lpf``. ``flow/pin_table.py`` reads that LPF, the top level's port list and the
same database, and writes the tables at the end of this document into
``doc/generated/pin_table.rst``. To change a pin, we change ``flow/pinplan.py`` and run both::

    python3 flow/pinplan.py --output constraints/dgtz.lpf
    python3 flow/pin_table.py --output doc/generated/pin_table.rst

The ``pin-table`` check of ``make test`` regenerates the LPF and the tables and fails when either
committed file differs from its generator's output. It also feeds the table generator an
edited copy of the tables, which it must reject. The ``constraints`` check verifies the LPF on its
own: every port bit has a pin and an I/O standard, every standard suits its bank, every port
sits in its planned bank, every LVDS port is on a true pin, and the ADCs use exactly the board's
20 input pairs.

How the pins are chosen
-----------------------

The generator fixes six clock pins by their dedicated function and places the rest in order.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin function
     - Why
   * - ``adc_l_dco``, ``adc_r_dco``
     - ``PCLKT6_0``, ``PCLKT3_0``
     - primary clock input of the ADC's bank, which reaches the bank's ``ECLKSYNCB``
   * - ``adc_l_fco``
     - ``LLC_GPLL0T_IN``
     - dedicated input of the lower-left PLL, the processing PLL's reference
   * - ``adc_r_fco``
     - ``LRC_GPLL0T_IN``
     - the mirror of ADC L's pin. ADC R's frame clock is captured as a ninth lane and drives
       no PLL, so any true pair of bank 3 would serve
   * - ``clk25``
     - ``URC_GPLL1T_IN``
     - dedicated input of the upper-right PLL, the system PLL's reference
   * - ``rgmii_rxc``
     - ``PCLKT1_0``
     - primary clock input of bank 1, which drives the receive clock network

The eight data lanes of each ADC take the free true (C/D) pairs of tile rows 53 to 74 of their
bank, between the bit clock and the frame clock, top to bottom, so lane *n* is ``adc_l_data[n]``
or ``adc_r_data[n]``. Trigger-out takes the true LVDS output pair A/B of row 38 in bank 7, with
trigger-in on the C/D pair of the same row and sync-in on the C/D pair of row 32. ECP5 has true
LVDS outputs only on the A/B pairs of the left and right banks, which is why trigger-out sits in
bank 7 and not at the top. The rest of bank 7 and of bank 2 carries the ADCs' SPI, reset and
power-down lines at 2.5 V, in pin order.

The SDRAM takes bank 0 from the left, then continues into bank 1, in the order clock, control,
bank address, address, masks and data. RGMII and the PHY management lines take bank 1 from the
right. Bank 4 carries the monitor I2C pair, with weak pull-ups, and four LEDs.

I/O cells
---------

Every fast port has its first or last flop in its I/O cell, so its pad timing does not depend on
where the rest of the design is placed. The cells are instantiated in the RTL and are part of
the shell, so they sit at the same sites in both images.

.. list-table::
   :header-rows: 1

   * - Ports
     - Cell
     - Clock
   * - ``adc_*_data``, ``adc_r_fco``
     - ``DELAYF`` then ``IDDRX2F`` (``adc_capture``)
     - ADC edge clock (280 MHz) and capture clock (140 MHz)
   * - ``adc_*_dco``
     - ``ECLKSYNCB`` then ``CLKDIVF``
     - drives the edge and capture clocks
   * - ``adc_l_fco``, ``clk25``
     - PLL reference input
     - none
   * - ``trigger_in``, ``sync_in``
     - ``IDDRX1F`` (``dgtz_top``)
     - ``proc_clk``
   * - ``trigger_out``
     - ``ODDRX1F`` (``dgtz_top``)
     - ``proc_clk``
   * - ``sdram_clk``
     - ``ODDRX1F`` (``sdram_io``)
     - ``sdram_clock`` (``SDRAM_PHASE_DEG``)
   * - ``sdram_a``, ``sdram_ba``, control, ``sdram_dqm``
     - ``ODDRX1F`` with equal data on both edges (``sdram_io``)
     - ``sys_clk``
   * - ``sdram_dq``
     - ``ODDRX1F`` out, ``IDDRX1F`` in, ``BB`` (``sdram_io``)
     - ``sys_clk``
   * - ``rgmii_txd``, ``rgmii_tx_ctl``
     - ``ODDRX1F`` (``eth_rgmii_io``)
     - ``sys_clk``
   * - ``rgmii_txc``
     - ``ODDRX1F`` (``eth_rgmii_io``)
     - ``sys_clk_shift`` (90 degrees)
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - ``IDDRX1F`` (``eth_rgmii_io``)
     - ``rx_clk``
   * - ADC set-up, PHY management, monitor, LEDs
     - fabric flops, bidirectional lines through ``BB``
     - ``sys_clk``

The timing budgets of the SDRAM and RGMII pins are derived in the memory and network sections
of the specification, and those of trigger-in and sync-in in the interface specification. The
ADC lanes need no budget of their own, because every lane is centred in its eye by training.

Banks and ports
---------------

The bank voltages are the board's. The generator fails when a port's standard does not suit its
bank's VCCIO. Banks 0 and 1 each have spare pins, bank 5 does not exist in this package, and
bank 8 holds only the configuration pins. "Pair pin" is the complement pin of an LVDS pair, which
the LPF does not name because nextpnr places it with its true pin. The figures below were
generated from the LPF of commit f3f2f2e, which ``flow/pinplan.py`` reproduces byte for byte.

.. include:: generated/pin_table.rst
