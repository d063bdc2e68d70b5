Interface specification
=======================

This document says what the digitizer shows at its pins and registers, in both images, fully
enough to verify a board or a testbench against it. The shell owns every pin and every register
region except the role window, so everything here holds in image A and image B alike, apart from
the role window itself. Figures that depend on the board and not on the firmware are marked
*assumed*. They must be confirmed when the board's parts and layout are fixed.

The port list and pins below were compared with the top level and the pin plan, and the
register map line by line with the package ``dgtz_pkg`` and the decoders of the control unit,
the captures, the processing shell and the image A role. The outcomes where requests meet were
read from the RTL. Timing budgets are taken from the unit sections. Image B's register window
was written from the pulse processor's section and its register block, and was not compared
line by line with the RTL.

Pins
----

Every port of ``dgtz_top`` has its pin and I/O standard in the pin plan, which the flow generates
from the Trellis database of the LFE5U-85F in the CABGA756 package. The pin and bank plan
document lists every port with its pin, pair pin, bank, standard and termination. The banks are
powered as follows.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 6
     - left, lower
     - 2.5 V
     - ADC L: eight data lanes, DCO, FCO
   * - 3
     - right, lower
     - 2.5 V
     - ADC R: eight data lanes, DCO, FCO
   * - 7
     - left, upper
     - 2.5 V
     - trigger-in, sync-in, trigger-out, ADC L set-up
   * - 2
     - right, upper
     - 2.5 V
     - ADC R set-up
   * - 0, 1
     - top
     - 3.3 V
     - SDRAM, RGMII, PHY management, 25 MHz oscillator
   * - 4
     - bottom
     - 3.3 V
     - board monitor I2C, LEDs

An LVDS port is one pair. The pin named below is its true (positive) pad, and the complement is
the other pad of the same pair. Every LVDS input has the 100 ohm on-die termination switched on.
Outputs on 3.3 V banks that run at 125 MHz use fast slew and 8 mA.

ADC inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pins, bit 0 first
     - Bank
     - Standard
     - Dir
     - Clock and timing
   * - ``adc_l_dco``
     - R7 (``PCLKT6_0``)
     - 6
     - LVDS
     - in
     - ADC L bit clock, 280 MHz. Drives bank 6's edge clock through ``ECLKSYNCB`` and the
       140 MHz ``adc_l_clk`` through ``CLKDIVF``.
   * - ``adc_l_fco``
     - AD1 (``LLC_GPLL0T_IN``)
     - 6
     - LVDS
     - in
     - ADC L frame clock, 40 MHz, reference of the processing PLL on its dedicated input and
       nothing else. ADC L's capture frames from its lanes.
   * - ``adc_l_data[7:0]``
     - T4, V6, R3, U2, W3, V1, Y5, AB7
     - 6
     - LVDS
     - in
     - Channels 0 to 7, 560 Mb/s, both edges of ``adc_l_dco``. Each lane passes a ``DELAYF``
       and an ``IDDRX2F`` in its I/O cell and is centred in its eye by training.
   * - ``adc_r_dco``
     - R26 (``PCLKT3_0``)
     - 3
     - LVDS
     - in
     - ADC R bit clock, 280 MHz, for bank 3 and ``adc_r_clk``.
   * - ``adc_r_fco``
     - AD32 (``LRC_GPLL0T_IN``)
     - 3
     - LVDS
     - in
     - ADC R frame clock, 40 MHz, frame lane of the capture, used for drift tracking and as
       an extra frame lock check. Alignment and slip detection do not use it.
   * - ``adc_r_data[7:0]``
     - T29, V27, R30, U31, W30, V32, Y28, AB26
     - 3
     - LVDS
     - in
     - Channels 8 to 15, as for ADC L.

The capture finds the data eye itself, so the firmware needs no fixed DCO-to-data relation. It
relies on the ADC timing below, all of it assumed.

.. list-table:: ADC and board figures (assumed)
   :header-rows: 1

   * - Figure
     - Value
   * - data eye at the pad, every lane and the frame lane
     - at least 8 ``DELAYF`` taps (200 ps at 25 ps per tap) wide
   * - ``DELAYF`` tap
     - 25 ps, 128 taps
   * - skew of a data lane (and ADC R's frame lane) against lane 0
     - within 3 bit periods (5.4 ns)
   * - ADC pipeline
     - 16 frames, equal in both ADCs
   * - skew between the sampling instants of ADC L and ADC R
     - up to 5 ns, the board rule
   * - drift of the data eye against DCO after training
     - ADC R: at most one tap (25 ps) per tracking interval of 4,096 capture cycles and two
       probes, about 30 us, or 0.8 ps/us. ADC L: less than half its narrowest eye between
       trainings, as nothing tracks it
   * - resolution of the capture clock phase measurement
     - 0.2 ns per ADC
   * - drift and static phase error of the processing PLL
     - 0.5 ns
   * - bit order on a lane
     - each 14-bit word most significant bit first

The section ADC capture and sample alignment derives from these figures the error budget of the
pairing decision, which leaves 6.04 ns of the 25 ns sample period against the 5 ns required, and
the fixed delay from the sampling instant to ``sample_strobe``. ADC L's frame arrival after the
strobe depends on the board and must lie within 4 bit periods of the build parameter
``LEFT_ARRIVAL`` (7). No register sets it, so a board whose arrival, read in ``PROC_ALIGN``
[11:8], lies outside that range needs a new build.

The board has exactly 20 ADC input pairs (16 lanes, two bit clocks, two frame clocks) and fans
no signal out. nextpnr packs a ``DELAYF`` or ``IDDRX2F`` only on a pad net with no other load,
so ADC L's frame clock, which the processing PLL needs, cannot also reach an I/O cell. The
constraint check counts the LVDS ADC inputs of the pin plan and fails on any other number than
20.

Trigger pins
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Standard
     - Dir
     - Clock and timing
   * - ``trigger_in``
     - K5
     - 7
     - LVDS
     - in
     - Asynchronous. Sampled by an ``IDDRX1F`` on both edges of ``proc_clk``.
   * - ``sync_in``
     - J4
     - 7
     - LVDS
     - in
     - Asynchronous, as ``trigger_in``.
   * - ``trigger_out``
     - K6
     - 7
     - LVDS (true LVDS output)
     - out
     - Driven by an ``ODDRX1F`` on ``proc_clk`` with both halves equal, so it changes on rising
       edges only.

The two inputs are sampled every 6.25 ns in their I/O cells, and a rising edge is a low sample
followed by a high one. A pulse is therefore seen for certain when it is high for at least 7 ns
after being low for at least 7 ns. This takes the ``IDDRX1F`` set-up and hold window as below
0.75 ns (assumed, to be taken from the data sheet of speed grade 8). A rising edge is taken by
exactly one sample. Let *s* be the cycle in which ``sample_strobe`` is high for a sample. The
sample takes every edge after the falling ``proc_clk`` edge in cycle *s* - 6 up to the falling
edge in cycle *s* - 4, a window of exactly 25 ns. Two edges in one window count as one. An edge
that falls within the sampling aperture at either end of the window can go to either of the two
samples, and nowhere else. The first flop of each input sits in its I/O cell, so this window
is the same in both images.

``trigger_out`` rises 10 ``proc_clk`` cycles (125 ns) after the strobe of the first firing
sample and stays high for ``PROC_TRG_OUTWIDTH`` samples. From a ``trigger_in`` edge, with
``TRG_OUT_EXTERNAL`` set, it follows by 13.5 to 15.5 cycles (168.75 to 193.75 ns), depending on
where the edge falls in its window. From the ADC sampling instant the delay is the capture
path's fixed latency to the strobe plus the 10 cycles. The section Processing shell derives both.

Oscillator, ADC set-up, monitor and indicators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Standard
     - Dir
     - Clock and timing
   * - ``clk25``
     - B29 (``URC_GPLL1T_IN``)
     - 1
     - LVCMOS33
     - in
     - 25 MHz, +-50 ppm (assumed). Reference of the system PLL.
   * - ``adc_l_spi_csn``, ``adc_l_spi_sclk``, ``adc_l_spi_sdio``
     - C4, C3, D4
     - 7
     - LVCMOS25
     - out, out, inout
     - Three-wire SPI from ``sys_clk``. SCLK 7.8125 MHz, idle low. SDIO changes after a falling
       edge and is sampled by the ADC on the rising edge. For a read the FPGA releases SDIO
       after the 16th bit and samples late in each high phase through a two-flop synchronizer.
   * - ``adc_l_reset``, ``adc_l_powerdown``
     - E4, F4
     - 7
     - LVCMOS25
     - out
     - Static levels from ``CTRL_ADC_CONTROL`` bits 0 and 2.
   * - ``adc_r_spi_csn``, ``adc_r_spi_sclk``, ``adc_r_spi_sdio``
     - C29, C30, D29
     - 2
     - LVCMOS25
     - out, out, inout
     - As for ADC L. One master serves both ADCs, and the ADC not selected keeps CSN high and
       SCLK low.
   * - ``adc_r_reset``, ``adc_r_powerdown``
     - E29, F29
     - 2
     - LVCMOS25
     - out
     - Static levels from ``CTRL_ADC_CONTROL`` bits 1 and 2.
   * - ``monitor_scl``, ``monitor_sda``
     - AM28, AM29
     - 4
     - LVCMOS33, pull-up
     - inout
     - Open-drain I2C master at 100 kHz, driven low or released. The pads' weak pull-ups are on,
       and the bus needs the usual external pull-ups (assumed on the board).
   * - ``leds[3:0]``
     - AL28, AK28, AK32, AJ32
     - 4
     - LVCMOS33
     - out
     - Static levels, see ``CTRL_CONTROL``.

Each SPI transfer is 24 bits, most significant first: the read flag, two zero bits, a 13-bit
address and 8 data bits. The ADC register map is the ADC's own, and the host reaches it through
``CTRL_SPI_CONTROL`` and ``CTRL_SPI_DATA``. The reset sequencer writes only register 0x0D, with
0x02 (sync pattern, every word 0x3F80) before training and 0x00 (normal data) after it. That this
is the ADC's test pattern register is assumed.

SDRAM
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pins, bit 0 first
     - Bank
     - Standard
     - Dir
   * - ``sdram_clk``
     - A2
     - 0
     - LVCMOS33
     - out
   * - ``sdram_cke``, ``sdram_csn``, ``sdram_rasn``
     - A3, A4, A5
     - 0
     - LVCMOS33
     - out
   * - ``sdram_casn``, ``sdram_wen``
     - D7, C7
     - 0
     - LVCMOS33
     - out
   * - ``sdram_ba[1:0]``
     - B7, A7
     - 0
     - LVCMOS33
     - out
   * - ``sdram_a[12:0]``
     - F8, E8, D8, C8, B8, A8, F9, D9, C9, A9, F10, E10, D10
     - 0
     - LVCMOS33
     - out
   * - ``sdram_dqm[3:0]``
     - C10, B10, A10, F11
     - 0
     - LVCMOS33
     - out
   * - ``sdram_dq[22:0]``
     - E11, D11, C11, B11, A11, F13, D13, C13, A13, F14, E14, D14, C14, B14, A14, F15, D15,
       C15, A15, F16, E16, D16, C16
     - 0
     - LVCMOS33
     - inout
   * - ``sdram_dq[31:23]``
     - A19, B19, C19, D19, E19, F19, A20, C20, D20
     - 1
     - LVCMOS33
     - inout

Every output, including the clock, leaves through an ``ODDRX1F`` in its I/O cell. Command,
address, mask and write data change on the rising edge of ``sys_clk`` (125 MHz). ``sdram_clk`` is
the system PLL's ``sdram_clock`` output, 180 degrees (4 ns) after ``sys_clk`` by default, so the
SDRAM samples each command half a cycle after it leaves. Read data is captured by an ``IDDRX1F``
on the rising edge of ``sys_clk`` that comes 32 ns after the edge that launched the READ, which
is CAS latency 3 plus one cycle. The parts are assumed to be two x16 256 Mb SDR SDRAMs of the
-7E speed grade (tRCD, tRP 15 ns, tRC 60 ns, tRFC 66 ns, tAC 5.4 ns, tOH 3.0 ns, tIS 1.5 ns,
tIH 0.8 ns). The budget in the memory section leaves 0.5 ns on the read set-up and at least
1.1 ns elsewhere, with the output cell delay, skew and trace figures assumed there. nextpnr does
not time these pads.

RGMII and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pins, bit 0 first
     - Bank
     - Standard
     - Dir
     - Clock and timing
   * - ``rgmii_txc``
     - A30
     - 1
     - LVCMOS33
     - out
     - 125 MHz from ``sys_clk_shift``, 90 degrees (2 ns) behind ``sys_clk``, through an
       ``ODDRX1F``
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - A31; A28, A29, C26, D26
     - 1
     - LVCMOS33
     - out
     - ``ODDRX1F`` on ``sys_clk``, low nibble on the rising edge
   * - ``rgmii_rxc``
     - A18 (``PCLKT1_0``)
     - 1
     - LVCMOS33
     - in
     - 125 MHz from the PHY, ``rx_clk``
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - A26; B26, E25, F25, C25
     - 1
     - LVCMOS33
     - in
     - ``IDDRX1F`` on ``rx_clk``, low nibble on the rising edge
   * - ``phy_mdc``, ``phy_mdio``
     - D25, A25
     - 1
     - LVCMOS33
     - out, inout
     - Clause 22 management from ``sys_clk``, MDC 1.95 MHz, full preamble
   * - ``phy_resetn``
     - B25
     - 1
     - LVCMOS33
     - out
     - Low for 10 ms after the system reset or after a write of 1 to ``CTRL_CONTROL`` bit 8 (10 ms
       assumed sufficient for the PHY)

Both directions use RGMII version 2.0 with the clock delayed at the transmitting end. The FPGA
delays TXC itself. The PHY must delay RXC internally (assumed, by strap or by its own
configuration), because the receive cells have no delay line. With the assumed PHY and trace
figures of the network section, the transmit budget keeps 0.25 ns on set-up and hold at the PHY
and the receive budget 0.60 ns at the FPGA. The firmware only reads PHY register 1 at PHY
address 0 (assumed) every 8 ms and shows its link bit in ``CTRL_STATUS``.

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

From the first ``sys_clk`` edge of the system reset, ``sdram_csn`` is high (COMMAND INHIBIT)
with ``sdram_cke`` and every ``sdram_dqm`` high and ``sdram_dq`` released, and the SDRAM
controller keeps it so for 100 us after the reset ends before it initializes the parts.
``rgmii_tx_ctl`` goes low on the next ``sys_clk`` edge and a frame in progress is cut.
``phy_resetn`` goes low, both SPI chip selects high and SCLK low, ``adc_*_reset`` and
``adc_*_powerdown`` low, the I2C lines are released and every LED output is low. ``trigger_out``
goes low while the processing domain is in reset, from the next edge of ``proc_clk``. Before
configuration ends every pad is in the device's own state and no output above can be relied on.

Host link
---------

The board talks to one host over UDP in IPv4 on a standard 1,500-byte MTU. Its addresses and
ports are the values of the control registers, which come up as shown below. These defaults are
assumed values for a first contact and are meant to be changed.

.. list-table::
   :header-rows: 1

   * - Item
     - Register
     - Default
   * - MAC address
     - ``CTRL_NET_MAC_HI``, ``CTRL_NET_MAC_LO``
     - 02:44:47:54:5A:00
   * - IPv4 address
     - ``CTRL_NET_IP``
     - 192.168.1.10
   * - register port
     - ``CTRL_NET_PORTS`` [15:0]
     - 5000
   * - data port
     - ``CTRL_NET_PORTS`` [31:16]
     - 5001

The board answers ARP requests for its address. It accepts an IPv4 frame only when it is
addressed to its MAC and IP address, has a 20-byte header with no options, is not a fragment,
carries UDP with a good header checksum and a UDP length equal to the IP total length less 20,
and has a good UDP checksum or none. Everything else, including VLAN tags and frames with a bad
FCS, is dropped silently. The frames it sends carry TTL 64, DF set and a UDP checksum of 0. The
exact acceptance rules are in the network section.

Every multi-byte field of both protocols is little-endian.

Register requests
~~~~~~~~~~~~~~~~~

A request goes to the register port and its response comes back from the register port to the
request's source address and port.

.. list-table:: Register request
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0, 1
     - sequence number
     - u16
   * - 2
     - opcode
     - 1 read, 2 write, for every entry
   * - 3
     - count *n*
     - 1 to 64
   * - 4 + 8 *k*, 2 bytes
     - address of entry *k*
     - register word address
   * - 6 + 8 *k*, 2 bytes
     - reserved
     - ignored
   * - 8 + 8 *k*, 4 bytes
     - write data of entry *k*
     - ignored for a read

A datagram on the register port whose opcode is not 1 or 2, whose count is 0 or above 64, or
whose UDP payload is not exactly 4 + 8 *n* bytes is dropped without a response and changes
nothing.

.. list-table:: Register response
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0, 1
     - sequence number
     - as in the request
   * - 2
     - opcode
     - the request's opcode with bit 7 set (0x81, 0x82)
   * - 3
     - count *n*
     - as in the request
   * - 4 + 8 *k*, 2 bytes
     - address of entry *k*
     - as in the request
   * - 6 + 8 *k*, 2 bytes
     - status of entry *k*
     - see below
   * - 8 + 8 *k*, 4 bytes
     - data of entry *k*
     - read data, or for a write the data written

.. list-table:: Entry status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``REG_OK``
     - done
   * - 1
     - ``REG_ERR_DECODE``
     - no register at that address or a write to a read-only capture register, and nothing was
       done. Also given when the role has not answered within 20 processing cycles, in which
       case the role may still do the access later.
   * - 2
     - ``REG_ERR_RESET``
     - the target domain is held in reset, or was held while the access was open. Nothing was
       done, except that an access cut by a hold may already have been done by the target.
   * - 3
     - ``REG_ERR_TIMEOUT``
     - the target clock did not answer within 512 system cycles (4.1 us). The access may have
       been done before the time-out, never after it, so a write that timed out must be read
       back.
   * - 4
     - not owner
     - another host owns the register port. Set in every entry, data 0, nothing done.
   * - 5
     - stale
     - the sequence number lies in the half of the number space behind the cached one. Set in
       every entry, data 0, nothing done.

The board handles one request at a time, in arrival order, and classifies it as follows, first
match wins.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - an owner is set and the source (IP address and UDP port) is not the owner
     - response with status 4
   * - the source and sequence number equal those of the cached response
     - the cached response is sent again and nothing is executed
   * - same source as the cache, and (sequence - cached sequence) mod 65,536 >= 32,768
     - response with status 5
   * - otherwise
     - the source becomes the owner, the entries run in order on the register bus, and the
       response is stored in the cache before it is sent

The owner lease is 1 s from the owner's last request, after which the owner is cleared and the
cache kept. The host must keep at most one request outstanding, repeat it unchanged when no
response comes, and give up on it within 0.5 s (assumed host setting). These rules and their
reasons are in the host link protocol section.

Every entry runs even when an earlier one failed. Its answer time on the register bus, counted
from the bus request, depends on the region.

.. list-table:: Register bus answer time
   :header-rows: 1

   * - Target
     - Answer
   * - control registers
     - 1 ``sys_clk`` cycle
   * - capture or processing region, domain held or its bridge not yet ready
     - 2 ``sys_clk`` cycles, status 2
   * - capture region
     - bridge time (about 3 capture and 3 system cycles) plus 1 capture cycle
   * - processing shell registers
     - bridge time plus 5 processing cycles
   * - role window
     - bridge time plus 4 processing cycles plus the role's own answer time (6 cycles in
       image A), or status 1 after 24 processing cycles if the role does not answer
   * - target clock stopped
     - status 3 after 512 ``sys_clk`` cycles
   * - target clock still stopped after a time-out
     - status 3 after 2 ``sys_clk`` cycles, until the target half is ready again

Note that the response is built after the last entry has run. A request that writes
``CTRL_NET_MAC_*``, ``CTRL_NET_IP`` or ``CTRL_NET_PORTS`` is therefore answered from the new MAC
address, IP address or register port, and the host must expect it there.

Data stream
~~~~~~~~~~~

The event buffer is one byte stream of 64-bit words, each sent least significant byte first.
Its content is the sequence of image A events or image B hits in the formats of the
specification. Data packets go from the data port to the data host, and acknowledges come back
to the data port.

.. list-table:: Data packet
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 to 7
     - offset
     - u64, stream byte offset of the first payload byte, a multiple of 8
   * - 8 onwards
     - payload
     - 1 to 183 stream words (8 to 1,464 bytes)

.. list-table:: Acknowledge
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 to 7
     - offset
     - u64, every stream byte below it has been received, a multiple of 8

The first acknowledge after a system reset names the data host by its IP address and UDP port,
and its MAC address becomes the destination of every data packet. The board sends no data before
it, so the host starts the stream with an acknowledge of offset 0. Until the next system reset,
acknowledges from any other source are dropped, as are datagrams on the data port whose UDP
payload is not exactly 8 bytes and acknowledges whose offset is not a multiple of 8.

The board sends only complete events that are in SDRAM, at most 1 MiB beyond the acknowledged
offset. An acknowledge *a* is applied only if it lies above every acknowledge taken so far and at
or below the highest offset sent, and it frees the stream below *a*. When no acknowledge has made
progress for ``CTRL_NET_TIMEOUT`` microseconds while data is outstanding, the board resends from
the acknowledged offset (go-back-N) and counts it in ``CTRL_BUF_RESENDS``. The host accepts a
packet when its offset is at or below the offset it has received up to and its end is above it,
and acknowledges after every packet. The host link protocol section gives the rules in full.

Register map
------------

Registers are 32 bits wide and addressed by 16-bit word addresses. The control unit decodes the
top address bits.

.. list-table:: Regions
   :header-rows: 1

   * - Addresses
     - Region
     - Clock domain
     - Unmapped address
     - Access while the domain is in reset
   * - 0x0000 to 0x0FFF
     - control
     - ``sys_clk``
     - status 1
     - the whole network unit is reset with it, so no request arrives
   * - 0x1000 to 0x1FFF
     - capture L (offset in bits 11:0)
     - ``adc_l_clk``
     - status 1
     - status 2, the target sees nothing
   * - 0x2000 to 0x2FFF
     - capture R (offset in bits 11:0)
     - ``adc_r_clk``
     - status 1
     - status 2, the target sees nothing
   * - 0x3000 to 0x3FFF
     - processing shell
     - ``proc_clk``
     - status 1
     - status 2, the target sees nothing
   * - 0x4000 to 0x7FFF
     - none
     - 
     - status 1 from the control unit
     - 
   * - 0x8000 to 0xFFFF
     - role window
     - ``proc_clk``
     - read 0 and write ignored with status 0 (image A)
     - status 2, the target sees nothing

A domain counts as in reset from the sequencer's hold until its bridge is ready again, and the
processing domain also during the drain that comes before a host reset. After the
domain's reset is released, the target half of its bridge stays quiet for about 33 of the
domain's clock cycles, and the system half sees it ready two system cycles later. An access in
that time is answered with status 2, although ``CTRL_STATUS`` may already show the domain out of
reset. The first access after that is answered normally.

In the tables below, RO registers ignore writes (status 0) except in the capture regions, where
a write to a read-only register gives status 1. "Kept" means that a reset of the register's own
domain leaves the value as it was, and the value given is the one after configuration. Every
other value returns to its reset value with its domain's reset. Addresses in the tables are
absolute.

Control registers
~~~~~~~~~~~~~~~~~

All control registers are in the system domain and are reset only by the system reset. Status
bits taken from other domains pass a two-flop synchronizer, so they lag their source by two or
three system cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``CTRL_ID``
     - RO
     - 0x4447545A
     - identifier
   * - 0x0001
     - ``CTRL_VERSION``
     - RO
     - 0x00000001
     - register map version
   * - 0x0002
     - ``CTRL_STATUS``
     - RO
     -
     - see the bit table
   * - 0x0003
     - ``CTRL_CONTROL``
     - RW
     - 0
     - [3:0] LED values, [4] LEDs from bits 3:0, [8] write 1 to reset the PHY for 10 ms; the bit clears itself, so
       the host link comes back after the PHY restarts. Other bits read 0.
   * - 0x0004
     - ``CTRL_RESET``
     - W1P
     - 0
     - [0] capture L, [1] capture R, [2] processing domain. A 1 requests that domain's reset.
       Reads 0. A processing reset drains first, as the section Resets describes.
   * - 0x0005
     - ``CTRL_FAULT_COUNT``
     - RO
     - 0
     - [15:0] capture faults counted, wraps
   * - 0x0006
     - ``CTRL_LOSS_COUNT``
     - RO
     - 0
     - [15:0] confirmed clock losses, wraps
   * - 0x0007
     - ``CTRL_DRAIN_CUTS``
     - RO
     - 0
     - [15:0] drains of a recovery or a host processing reset that ended on their time-out
       rather than with the role idle and the event FIFO empty, wraps. Each such drain may have
       cut events or held hits (see Resets).
   * - 0x0008, 0x0009, 0x000A, 0x000B
     - ``CTRL_FREQ_ADC_L``, ``_ADC_R``, ``_PROC``, ``_RX``
     - RO
     - 0
     - frequency of ``adc_l_clk``, ``adc_r_clk``, ``proc_clk`` and ``rx_clk`` in kHz over the
       last 1 ms window, in steps of 4 kHz, updated every 1 ms
   * - 0x0010
     - ``CTRL_SPI_CONTROL``
     - RW
     - 0
     - write: [0] start a transfer, [1] ADC R. Read: [1] ADC R, [31] busy. Writes are ignored
       while busy.
   * - 0x0011
     - ``CTRL_SPI_DATA``
     - RW
     - 0
     - [23] read, [20:8] ADC register address, [7:0] data. A read transfer replaces [7:0] with
       the ADC's byte when it ends. Writes are ignored while busy.
   * - 0x0012
     - ``CTRL_ADC_CONTROL``
     - RW
     - 0
     - [0] ``adc_l_reset`` pin, [1] ``adc_r_reset`` pin, [2] both ``adc_*_powerdown`` pins
   * - 0x0018
     - ``CTRL_MONITOR``
     - RO
     - 0
     - [15:0] last temperature word, [16] valid, [17] the sensor did not acknowledge
   * - 0x0020
     - ``CTRL_NET_MAC_HI``
     - RW
     - 0x00000244
     - [15:0] MAC address bits 47:32
   * - 0x0021
     - ``CTRL_NET_MAC_LO``
     - RW
     - 0x47545A00
     - MAC address bits 31:0
   * - 0x0022
     - ``CTRL_NET_IP``
     - RW
     - 0xC0A8010A
     - IPv4 address
   * - 0x0023
     - ``CTRL_NET_PORTS``
     - RW
     - 0x13891388
     - [31:16] data port, [15:0] register port
   * - 0x0024
     - ``CTRL_NET_TIMEOUT``
     - RW
     - 1000
     - resend time-out in microseconds, 0 turns resends off
   * - 0x0025
     - ``CTRL_NET_STATUS``
     - RO
     - 0
     - network status, see the bit table
   * - 0x0040
     - ``CTRL_BUF_WRITE``
     - RO
     - 0
     - committed stream offset, low 32 bits
   * - 0x0041
     - ``CTRL_BUF_SEND``
     - RO
     - 0
     - offset of the next stream byte to be read for sending, low 32 bits
   * - 0x0042
     - ``CTRL_BUF_ACK``
     - RO
     - 0
     - acknowledged offset, low 32 bits
   * - 0x0043
     - ``CTRL_BUF_EVENTS``
     - RO
     - 0
     - events committed, closed ones included and dropped partial hits not
   * - 0x0044
     - ``CTRL_BUF_RESENDS``
     - RO
     - 0
     - resend time-outs

Every address from 0x0000 to 0x0FFF that the table does not list, 0x000C for example, answers
status 1, and so does every address from 0x4000 to 0x7FFF.

.. list-table:: ``CTRL_STATUS``
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0, 1
     - system PLL locked, processing PLL locked
   * - 2, 3
     - ``adc_l_clk`` present, ``adc_r_clk`` present
   * - 4, 5, 6
     - capture L, capture R, processing domain in reset
   * - 7
     - ``clock_loss`` to the event buffer, high from the end of a recovery's drain, or from a
       clock loss during training, until the processing domain is released
   * - 8
     - ``proc_clk`` runs from the 62.5 MHz fallback
   * - 9, 10, 11
     - ADC L aligned, ADC R aligned, samples aligned
   * - 12
     - ``capture_fault``
   * - 13
     - the last lane training failed
   * - 14
     - the reset sequencer is in its run state
   * - 15
     - PHY link up
   * - 19:16
     - sequencer step: 0 hold, 1 wait for clocks, 2 switch back, 3 release capture, 4 pattern on,
       5 align, 6 pattern off, 7 release processing, 8 wait for samples, 9 run, 10 to fallback,
       11 drain, 12 host capture reset, 13 host processing reset, 14 host processing drain
   * - 20, 21
     - ``proc_clk`` present, ``rx_clk`` present
   * - 31:22
     - 0

.. list-table:: ``CTRL_NET_STATUS``
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7:0
     - good frames received, of every kind, wraps
   * - 15:8
     - frames dropped by the receive MAC (FCS, length, ``RX_ER`` or overflow), wraps
   * - 23:16
     - register requests executed, wraps
   * - 27:24
     - register requests answered from the cache, wraps
   * - 28
     - data host known
   * - 29
     - receive FIFO overflow seen
   * - 30
     - register server busy
   * - 31
     - register port owner set

The LEDs show, unless ``CTRL_CONTROL`` bit 4 selects the host's values: LED 0 a heartbeat of about
2 Hz, LED 1 the run state, LED 2 the clock-loss flag and LED 3 samples aligned.

Capture registers
~~~~~~~~~~~~~~~~~

Each ADC has one block, at 0x1000 for ADC L in ``adc_l_clk`` and at 0x2000 for ADC R in
``adc_r_clk``. Offsets are given. Every request is answered three capture cycles after it
arrives, as the address is decoded in the first, each group of four lanes picked in the
second and the data read in the third.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 + *l*
     - ``CAP_LANE_DELAY``
     - RW
     - 0, kept
     - [6:0] stored tap of lane *l*, 0 to 7 for the data lanes and, on ADC R only, 8 for the
       frame lane. Training sweeps every tap and, among complete eyes, picks the one nearest
       to this tap. Training never writes it.
   * - 0x010 + *l*
     - ``CAP_LANE_STATUS``
     - RO
     - 0
     - [6:0] current tap, [14:8] width of the chosen eye in taps, [19:16] word position,
       [24] delay line at its end (CFLAG), [25] eye found, [26] word found
   * - 0x020
     - ``CAP_CONTROL``
     - RW
     - 1
     - [0] drift tracking on (ADC R, no effect on ADC L). Other bits read 0.
   * - 0x021
     - ``CAP_STATUS``
     - RO
     - 0
     - [0] aligned, [1] align error, [7:4] training state, [12:8] ``bit_offset``, [16] tracking
       reached a delay line end (alignment is dropped), [17] no eye, [18] sync word time-out,
       [19] word offset over four bits, [20] frame lock lost, [30] frame lane present (ADC R),
       [31] side (0 for L, 1 for R)
   * - 0x022
     - ``CAP_ERRORS``
     - RO
     - 0
     - [15:0] frame word misses at the centre tap, [31:16] drift corrections, both wrapping

Offsets 0x009 to 0x00F, 0x019 to 0x01F, 0x023 and above give status 1, as do 0x008 and 0x018
on ADC L and a write to ``CAP_LANE_STATUS``, ``CAP_STATUS`` or ``CAP_ERRORS``. After a capture reset ``CAP_LANE_STATUS``
[6:0] reads 0 until the next training moves the lines, although every delay line keeps its tap.

.. list-table:: ``CAP_STATUS`` [7:4], training state
   :header-rows: 1

   * - Value
     - State
   * - 0
     - idle, after reset
   * - 1 to 4
     - load taps, settle, evaluate, next tap (the sweep)
   * - 5, 6
     - centre the lanes, settle
   * - 7
     - word search
   * - 8 to 11
     - aligned: wait, probe settle, probe evaluate, apply correction
   * - 12
     - failed
   * - 13
     - a delay line end reached, for one cycle before failed

Processing registers
~~~~~~~~~~~~~~~~~~~~

The shell's block is at 0x3000 in ``proc_clk``. Every request is answered five cycles after it
reaches the block, and a write takes effect three cycles after it. The settings keep their values
through a processing reset, so acquisition resumes with them after a recovery. Counters and
status are cleared by it. *c* is the channel, 0 to 15.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x3000
     - ``PROC_ROLE_ID``
     - RO
     -
     - [15:0] ``role_id`` (0x00A1 image A, 0x00B1 image B), [23:16] ``trigger_latency``
   * - 0x3001
     - ``PROC_STATUS``
     - RO
     -
     - [0] samples aligned, [1] capture fault, [2] timestamp synchronized, [3] role busy, [4] role
       idle, [5] ``proc_idle``, [6] ``TRG_RUN``, [12:8] free-buffer credit
   * - 0x3002
     - ``PROC_ALIGN``
     - RO
     -
     - sample alignment status, see the bit table
   * - 0x3100 + 16 *c*
     - ``PROC_CH_GAIN``
     - RW
     - 0x4000, kept
     - [15:0] gain, unsigned, 0x4000 = 1.0
   * - 0x3101 + 16 *c*
     - ``PROC_CH_OFFSET``
     - RW
     - 0, kept
     - [15:0] offset in ADC codes, signed
   * - 0x3102 + 16 *c*
     - ``PROC_CH_THRESHOLD``
     - RW
     - 0x0100, kept
     - [15:0] discriminator threshold, unsigned, 0 never fires
   * - 0x3103 + 16 *c*
     - ``PROC_CH_DISC``
     - RW
     - 0, kept
     - [3:0] discriminator delay (0 acts as 1), [4] negative polarity
   * - 0x3104 + 16 *c*
     - ``PROC_CH_HITS``
     - RO, a write clears
     - 0
     - [31:0] hits of channel *c*, wraps
   * - 0x3105 + 16 *c*
     - ``PROC_CH_OVERRANGE``
     - RO, a write clears
     - 0
     - [31:0] overrange samples of channel *c* among the valid ones, wraps
   * - 0x3200
     - ``PROC_TRG_CONTROL``
     - RW
     - 0, kept
     - see the bit table
   * - 0x3201
     - ``PROC_TRG_MASK``
     - RW
     - 0xFFFF, kept
     - [15:0] channels whose discriminators take part in the coincidence
   * - 0x3202
     - ``PROC_TRG_COINC``
     - RW
     - 0x001, kept
     - [4:0] multiplicity (0 turns the discriminator trigger off), [11:8] window W in samples
   * - 0x3203
     - ``PROC_TRG_ROLEMASK``
     - RW
     - 0xFFFF, kept
     - [15:0] channels whose role triggers are taken
   * - 0x3204
     - ``PROC_TRG_OUTMASK``
     - RW
     - 0xFFFF, kept
     - [15:0] channels whose hits fire trigger-out
   * - 0x3205
     - ``PROC_TRG_OUTWIDTH``
     - RW
     - 4, kept
     - [7:0] trigger-out width in samples, 0 keeps it low
   * - 0x3206
     - ``PROC_TRG_ACCEPTED``
     - RO, a write clears
     - 0
     - [31:0] accepted triggers
   * - 0x3207
     - ``PROC_TRG_REFUSED``
     - RO, a write clears
     - 0
     - [31:0] decisions with a condition that were refused
   * - 0x3208
     - ``PROC_TRG_DEAD``
     - RO, a write clears
     - 0
     - [31:0] decision slots with no free buffer or the role busy
   * - 0x3209
     - ``PROC_TRG_TIME_LO``
     - RO
     - 0
     - [31:0] timestamp of the latest sample. A read latches the high word.
   * - 0x320A
     - ``PROC_TRG_TIME_HI``
     - RO
     - 0
     - latched at the last read of ``PROC_TRG_TIME_LO``: [15:0] timestamp bits 47:32, [17:16]
       epoch, [31] synchronized
   * - 0x320B
     - ``PROC_TRG_NUMBER``
     - RO
     - 0
     - number of the next accepted trigger
   * - 0x320C
     - ``PROC_TRG_CREDIT``
     - RO
     - ``buffer_count``
     - [4:0] free event buffers as the shell counts them

Every other address in 0x3000 to 0x3FFF, such as 0x3003, 0x3106 and 0x320D, gives status 1. A
write to a read-only register that is not a counter has no effect.

.. list-table:: ``PROC_TRG_CONTROL``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``TRG_ENABLE``
     - discriminator coincidence trigger on
   * - 1
     - ``TRG_EXTERNAL``
     - trigger-in edges trigger
   * - 2
     - ``TRG_ROLE``
     - role triggers in ``PROC_TRG_ROLEMASK`` trigger
   * - 3
     - ``TRG_SOFTWARE``
     - write 1 to fire one trigger at the next decision slot. Reads 1 while it is pending. Not
       stored.
   * - 4
     - ``TRG_SYNC_ENABLE``
     - sync-in edges restart the timestamp
   * - 5
     - ``TRG_OUT_EXTERNAL``
     - trigger-in edges fire trigger-out
   * - 6
     - ``TRG_RUN``
     - acquisition on. No trigger is accepted without it.

.. list-table:: ``PROC_ALIGN``
   :header-rows: 1

   * - Bits
     - Meaning
   * - 3:0
     - state: 0 wait for both captures, 1 measure, 2 evaluate, 3 to 6 load the frame counts,
       7 first read, 8 run, 9 fault
   * - 4
     - samples aligned
   * - 5
     - fault: a read found no frame
   * - 6
     - fault: frame count mismatch
   * - 7
     - fault: arrival out of tolerance, skew over the limit, capture alignment lost, marker slip
       or strobe phase slip
   * - 11:8, 15:12
     - arrival of ADC L and ADC R in bit periods after a strobe, modulo 14
   * - 21:16
     - ADC R arrival minus ADC L arrival, signed bit periods
   * - 22
     - fault: a capture clock stalled
   * - 23
     - fault: a frame arrived late
   * - 27:24
     - read delay in strobes (5)
   * - 29:28
     - fault: the capture clock cycle count of ADC L (28) or ADC R (29) broke its step of seven
       per four processing cycles

Role window, image A
~~~~~~~~~~~~~~~~~~~~

The image A role answers every address from 0x8000 to 0xFFFF six processing cycles after the
shell passes the request on. Unmapped addresses read 0 and ignore writes, with status 0. Like
the shell's settings, the role's settings keep their values through a processing reset and take
their reset values only at configuration, so acquisition resumes with them after a recovery.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x8000
     - ``WAVE_WINDOW``
     - RW
     - 1024
     - [10:0] window length *L*. A write of 0 stores 1, a write above 1,024 stores 1,024.
   * - 0x8001
     - ``WAVE_PRETRIGGER``
     - RW
     - 256
     - [9:0] pre-trigger *P*. A write above 1,023 stores 1,023. The window uses min(*P*, *L* - 1).
   * - 0x8002
     - ``WAVE_MASK``
     - RW
     - 0xFFFF
     - [15:0] channels read out
   * - 0x8003
     - ``WAVE_STATUS``
     - RO
     - 0
     - [0] role busy, [1] role idle, [2] capture fault seen since reset, [3] a trigger found no
       free slot and was dropped
   * - 0x8004
     - ``WAVE_EVENTS``
     - RO
     - 0
     - [31:0] events sent since reset
   * - 0x8100 + 16 *c*
     - ``WAVE_ZS_CONTROL``
     - RW
     - 0
     - [0] zero suppression on, [11:8] lead, [15:12] trail
   * - 0x8101 + 16 *c*
     - ``WAVE_ZS_BASELINE``
     - RW
     - 0
     - [13:0] baseline in ADC codes
   * - 0x8102 + 16 *c*
     - ``WAVE_ZS_THRESHOLD``
     - RW
     - 0
     - [13:0] threshold in ADC codes
   * - 0x8104 + 16 *c*
     - ``WAVE_FIR_CONTROL``
     - RW
     - 0
     - [0] trigger FIR on, [12:8] shift
   * - 0x8105 + 16 *c*
     - ``WAVE_FIR_THRESHOLD``
     - RW
     - 0
     - [31:0] threshold, signed
   * - 0x8108 + 16 *c* + *j*
     - ``WAVE_FIR_COEFF``
     - RW
     - 0
     - [15:0] coefficient *j*, signed, *j* = 0 to 7

Role window, image B
~~~~~~~~~~~~~~~~~~~~

The image B registers (``PULSE_HITS`` at 0x8000, ``PULSE_RESET_LOST`` at 0x8001 and a block
of twelve per channel at 0x8100 + 16 *c*, offsets 0x0 to 0xB) are listed with their fields and
reset values in the pulse processor's section, and the role's decoder (``pulse_regs``) follows
that list. The role answers every address from 0x8000 to 0xFFFF four processing cycles after the
shell passes the request on, with status 0. Unmapped addresses and offsets 0xC to 0xF of a
channel block read 0 and ignore writes, and writes to the read-only registers have no effect. Register requests are not
answered while the processing domain is in reset, which the bridge turns into status 2 for the
host. Settings keep their values through a processing reset, and the counters read 0 after it, except
``PULSE_RESET_LOST``, which counts what the resets discarded.

The charge integration added two registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Read-back
   * - 0x8001
     - ``PULSE_RESET_LOST`` (RO)
     - 0 at configuration, kept through a processing reset
     - hits that the merge had taken and not sent in full when each processing reset began,
       summed since configuration. A read in the first cycles after a reset already includes
       that reset's loss.
   * - 0x810B + 16 *c*
     - ``PULSE_GATE`` (RW)
     - 0x0228_0804 (*P* = 4, *Ls* = 8, *Ll* = 40, *q* = 2)
     - the fields [4:0], [13:8], [23:16] and [26:24] as written, the other bits
       zero. Clipping (*Ls* of 0 as 1, *Ll* below *Ls* as *Ls*) is applied where the value is
       used, and the value takes effect when the channel's enable next takes effect.

A channel's settings (offsets 0x0 to 0x7 and ``PULSE_GATE`` at 0xB) read back as written at once, but an enabled channel
keeps the settings that it took when its enable bit took effect. Everything written after that
takes effect together when the enable next takes effect, and only the enable bit acts on an
enabled channel. To change the settings of a running channel, the host writes them, clears the
enable bit and sets it again. The first sample to see a stop or an enable is the first whose
strobe reaches the role's boundary in the cycle given below or later, counted from the cycle in
which a write request is at the boundary. Odd channels see each change one cycle sooner.

.. list-table::
   :header-rows: 1

   * - Change
     - Even channel
     - Odd channel
   * - stop, counted from the write that clears the enable bit
     - 5 cycles
     - 4 cycles
   * - enable, counted from the latest write to the channel's settings, which includes the write
       that sets the enable bit
     - 25 cycles
     - 24 cycles

A write that reaches a channel while its enable is pending moves the enable in the same way, and
its value takes effect with it. After a processing reset, the enable bit of every channel that
has it set takes effect when the reset is released.

A channel starts at the first sample with ``capture_fault`` low from the one that sees its enable
on. That sample is its first (*n* = 0 in the pulse processor's equations), and no earlier sample
reaches its state. In the run state it is the sample that sees the enable. The shell holds
``capture_fault`` high from every processing reset until ``restart_index``, so every channel
enabled through a processing reset, the host's or a clock-loss recovery's, starts exactly at
``restart_index``. A channel whose enable takes effect while ``capture_fault`` is high waits for
the next recovery.

``PULSE_HITS`` reads the count of the hits sent up to the request. The three counters of a
channel (``PULSE_CH_HITS``, ``PULSE_CH_PILEUPS`` and ``PULSE_CH_REFUSED``) are gathered by a
sweep and can read late. A read includes everything the channel counted at least 54
processing cycles before the request arrived at the role's boundary, plus one cycle for each
other register request in that time. A count read that long after the channel's last hit is
therefore exact, and the testbenches read the counters only after the hits have drained.

Role boundary and data formats
------------------------------

The signals between the shell and the role are specified in the section Role boundary of the
digitizer firmware specification, with the latencies at the boundary in the processing shell's
section. The image A event, the image B hit and the event and hit flags are specified in its
section Event formats, and every word reaches the host as eight bytes of the data stream, least
significant byte first.

Where requests meet
-------------------

The tables list every place we found in the RTL where two requests can meet on one address or
resource, with the outcome. Each outcome was derived from the code of the modules named. Where a
testbench case exercises exactly that meeting, and its unit test passed when it was run for this
document, the case is named too. An outcome with no testbench named is derived from the code
alone. The tables were checked against the RTL of commit f3f2f2e.

No register clears on read. Every counter is either read-only or cleared by a write, so two
reads of a counter never disturb each other, and a read never loses a count. Every register is
read in one cycle of its own clock, so no 32-bit word can tear. Two registers read by two
entries of one request come from different cycles, so ``CTRL_BUF_WRITE`` and ``CTRL_BUF_SEND``,
for example, can differ by what moved between the entries.

Registers and the register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Requests that meet
     - Outcome
     - Code
     - Testbench
   * - a host write of ``CTRL_FAULT_COUNT``, ``CTRL_LOSS_COUNT`` or ``CTRL_DRAIN_CUTS`` and an increment in the same
       cycle
     - the write is ignored (read-only) and the increment is kept
     - ``control``
     - none
   * - a host read of a counter and its increment in the same cycle
     - the read returns the value before the increment. This holds for every counter of the
       control, capture, processing and image A role registers.
     - ``control``, ``adc_capture``, ``proc_regs``, ``proc_trigger``, ``wave_regs``
     - none
   * - a read of ``CTRL_FREQ_*`` and the end of a measurement window
     - the read returns the count of the last complete window, which is replaced in one cycle
     - ``clock_monitor``
     - none
   * - a host write of ``PROC_CH_HITS``, ``PROC_CH_OVERRANGE``, ``PROC_TRG_ACCEPTED``,
       ``PROC_TRG_REFUSED`` or ``PROC_TRG_DEAD`` and a count in the same cycle
     - the clear wins and that count is lost
     - ``proc_regs``, ``proc_trigger``
     - none
   * - a read of ``PROC_TRG_TIME_LO`` and a new sample
     - the low word and the latched high word belong to one timestamp, that of the cycle after
       the request reached the block
     - ``proc_regs``
     - none
   * - a sync-in or a reset between the reads of ``PROC_TRG_TIME_LO`` and ``PROC_TRG_TIME_HI``
     - the high word still belongs to the low word read. A processing reset clears it to 0.
     - ``proc_regs``
     - none
   * - two software trigger writes before one decision slot
     - one trigger
     - ``proc_trigger``
     - none
   * - a software trigger write in the cycle of a decision slot
     - the slot sees the earlier state, and the new write waits for the next slot
     - ``proc_trigger``
     - none
   * - a software trigger and a slot that refuses it (no credit, role busy, ``TRG_RUN`` low or a
       capture fault)
     - the software trigger is used up and counted as refused
     - ``proc_trigger``
     - none
   * - a setting written while samples flow
     - each pipeline stage uses the value in its own cycle, so one sample in flight can use the
       old offset and the new gain. The order of setting writes is otherwise free.
     - ``proc_front_end``
     - none
   * - a write of ``PROC_TRG_CONTROL``, ``_MASK``, ``_COINC``, ``_ROLEMASK``, ``_OUTMASK`` or
       ``_OUTWIDTH`` while triggers are decided
     - the write takes effect three cycles after the request reaches the block, and each
       decision uses the values of its own cycle. A write that clears ``TRG_RUN`` refuses every
       decision from then on. A new trigger-out width applies from the next firing, and a pulse
       already high keeps its old length. The order of these writes is free.
     - ``proc_regs``, ``proc_trigger``
     - none
   * - an access to a domain that is held, or whose bridge is not ready
     - status 2 two cycles later, and the target sees nothing
     - ``reg_bridge``
     - ``reg_bridge_tb``, ``control_tb``
   * - a hold of the domain while an access to it is open
     - status 2 at once. A late answer is dropped. The target may have done the access.
     - ``reg_bridge``
     - ``reg_bridge_tb``
   * - a processing reset that starts while a write to a processing setting is in the block
     - the write strobe is cleared with the reset, so the setting is written whole or not at all,
       and the settings themselves keep their values. When the hold cuts the access, the host
       sees status 2 and must read the setting back once the domain runs again.
     - ``proc_regs``, ``reg_bridge``
     - none
   * - the hold and the target's answer in the same cycle
     - status 2 wins, although the access was done
     - ``reg_bridge``
     - none
   * - the time-out and the target's answer in the same cycle
     - the answer wins and its status is returned
     - ``reg_bridge``
     - ``reg_bridge_tb``, answer time swept across the time-out
   * - an answer after the time-out
     - status 3 was already returned. Both halves are cleared for 4 system cycles, so the late
       answer is dropped and an abandoned request never reaches the target.
     - ``reg_bridge``
     - ``reg_bridge_tb``
   * - an access in the first cycle after a domain's reset ends
     - status 2 until the bridge is ready (about 33 target cycles and two system cycles), then
       normal
     - ``reg_bridge``
     - ``control_tb``
   * - a role answer more than 20 processing cycles after the shell passed the request on
     - status 1 was already returned (24 cycles after the request reached the block) and the
       late answer is ignored, unless a new role request is open by then, which takes it as its
       own answer with the late answer's data. A role that keeps to its 16-cycle contract never
       causes this.
     - ``proc_regs``
     - ``tb_proc_shell``, answers 20, 21 and 37 cycles after the request
   * - two register requests on the bus
     - cannot meet, because the register server waits for each answer before the next request
     - ``eth_reg_server``
     - none
   * - a host SPI start while the sequencer or another transfer uses the master
     - the host transfer waits for its turn. A start while a host transfer is busy is ignored.
     - ``control``
     - none
   * - a write of ``CTRL_SPI_CONTROL`` or ``CTRL_SPI_DATA`` in the cycle in which a host transfer
       ends
     - the write is ignored, because busy falls only after that cycle. A read transfer's byte
       lands in ``CTRL_SPI_DATA`` [7:0] in the same cycle.
     - ``control``
     - none
   * - a write of ``CTRL_CONTROL`` bit 8 while the PHY is held in reset
     - the 10 ms hold starts again from the write
     - ``mdio_master``
     - none
   * - the response to a request that writes ``CTRL_CONTROL`` bit 8
     - it is sent while the PHY is in reset and is lost. The host's repeat of the request, once
       the link is up again, is answered from the cache and does not reset the PHY again.
     - ``control``, ``eth_reg_server``
     - none
   * - a write of ``CTRL_NET_TIMEOUT`` while data is outstanding
     - the running idle time is compared with the new value from the next cycle, so a value
       below the time already waited gives a resend within a few cycles. 0 stops further
       resends at once.
     - ``event_buffer``
     - none
   * - a write of ``CTRL_ADC_CONTROL`` during lane training
     - the pins follow the write at once, and the sequencer does not wait for them. An ADC
       in power-down stops its clocks, and one in reset drops its test pattern (both *assumed*
       of the ADC), so the training fails or the clock is lost and the sequencer starts again
       from its hold. Set these pins only while acquisition is stopped.
     - ``control``, ``reset_sequencer``
     - none
   * - a host reset write during a recovery or before the run state
     - dropped if the sequencer passes its hold state, otherwise served from the run state
     - ``reset_sequencer``
     - none
   * - an entry aimed at a domain that an earlier entry of the same request resets through
       ``CTRL_RESET``
     - the hold arrives a few cycles after the next entry's bus request, so that entry may be
       answered normally, cut with status 2 or refused with status 2. Wait for ``CTRL_STATUS``
       to show the domain running again and access it in a later request.
     - ``reset_sequencer``, ``reg_bridge``, ``eth_reg_server``
     - none
   * - host resets of two or three domains in one write
     - the lowest bit is served first. A capture reset (bit 0 or 1) stops that ADC's frames, so
       the capture fault that follows starts the recovery as soon as the sequencer is back in
       its run state. The recovery takes priority over the requests still pending and clears
       them in its hold, and it resets every domain anyway. For bits 0 and 1, capture L is reset
       and trained alone, then every domain is reset and trained, and capture R is never reset
       alone.
     - ``reset_sequencer``
     - none
   * - a capture fault and a clock loss together, or one of them after the other has started
       the recovery
     - one recovery, and each counter steps once. A capture fault counts for the recovery until
       every domain is held, and a confirmed loss until the clocks have been steady for
       ``CLOCK_STEADY_CYCLES``. The fault that the hold itself raises is not counted.
     - ``reset_sequencer``
     - ``control_tb``; ``tb_top`` and ``tb_top_b``, case ``loss-counts``
   * - a write of ``CAP_LANE_DELAY`` during training
     - applies to the eye runs that close after it. Write the calibration before training.
     - ``adc_capture``
     - none
   * - a write of ``CAP_CONTROL`` during a drift probe
     - takes effect at the next probe
     - ``adc_capture``
     - none
   * - a new ``align_request`` during training
     - training restarts from the stored taps
     - ``adc_capture``
     - none
   * - a write of ``CTRL_NET_*`` while frames arrive
     - each frame is checked byte by byte against the values current at that byte
     - ``eth_rx_parser``
     - none
   * - a write of ``CTRL_NET_*`` while a frame is built
     - a frame takes its source port, its own MAC and IP addresses and so its IPv4 header
       checksum in one cycle, when its source is chosen. A write that lands later reaches the
       next frame.
     - ``eth_tx_builder``
     - none
   * - a write of ``WAVE_WINDOW``, ``WAVE_PRETRIGGER`` or ``WAVE_MASK`` while windows are open
     - applies from the next trigger that the role registers
     - ``dgtz_role``
     - none
   * - a write of zero suppression settings while a window waits to be copied
     - the settings are taken when its copy starts, which for a queued trigger is after the
       write. Change them only while acquisition is stopped.
     - ``wave_channel``
     - none
   * - a FIR coefficient write between the two halves of a sample
     - that sample mixes old and new taps. A threshold or shift change reaches the compare
       within 20 cycles.
     - ``wave_regs``
     - none

Triggers and samples
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Requests that meet
     - Outcome
     - Code
     - Testbench
   * - several trigger conditions for one sample (discriminator, trigger-in, role, software)
     - one trigger, with the flag of every condition that held
     - ``proc_trigger``
     - none
   * - triggers on two channels in successive samples with one free buffer
     - the first is accepted, the second refused, and every later slot counts as dead until a
       buffer is returned
     - ``proc_trigger``
     - ``tb_proc_shell``, phase "one buffer"
   * - an accepted trigger and a returned buffer in the same cycle
     - both apply and the credit is unchanged
     - ``proc_trigger``
     - none
   * - a trigger-in edge and a sync-in edge taken by the same sample
     - the trigger carries timestamp 0 of the new epoch
     - ``proc_shell``
     - none
   * - a trigger-out firing sample while trigger-out is high
     - the width count restarts
     - ``proc_shell``
     - none
   * - a role read of ring address *a* and the write of the sample 4,096 newer at *a*
     - the read returns an undefined word. The last safe cycle is given in the processing
       shell's section.
     - ``proc_front_end``
     - none
   * - a trigger that reaches image A's role with both slots taken
     - dropped, ``WAVE_STATUS`` bit 3 set. The shell's credit prevents it.
     - ``dgtz_role``
     - none
   * - a capture fault while windows are open (image A)
     - every open window closes with its full length, zero words for samples from the fault on,
       and ``FLAG_CLOCK_LOSS``
     - ``dgtz_role``
     - ``tb_role_a``, case ``capture_fault``

In image B, a write to the settings of a running channel reads back at once but takes effect,
for all of that channel's settings together, at the channel's next start (image B's register
section gives the latencies).

Event path and memory
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Requests that meet
     - Outcome
     - Code
     - Testbench
   * - a close, a write burst and a read burst due at one burst boundary
     - the close first, then the write, then the read
     - ``event_buffer``
     - none
   * - a write burst and a read burst on the SDRAM
     - the manager issues one burst at a time. The controller runs commands in order, so a read
       after a write to the same address returns the new data.
     - ``event_buffer``, ``sdram_ctrl``
     - none
   * - a refresh and a burst command
     - the refresh goes first
     - ``sdram_ctrl``
     - none
   * - an input word and a header patch on the staging buffer
     - never in one cycle, because a pending close stalls the input
     - ``event_buffer``
     - none
   * - an acknowledge arriving during a burst
     - latched, and applied at the next burst boundary
     - ``event_buffer``
     - ``event_buffer_tb``, case ``buffer_ack_at_burst_boundary``
   * - an acknowledge arriving during a resend
     - it frees the stream below it at the next boundary and moves send up to it if send lies
       below, so bytes the host holds are not sent again. A packet already offered is still sent
       in full.
     - ``event_buffer``
     - ``event_buffer_tb``, case ``buffer_ack_at_burst_boundary``
   * - an acknowledge and a rewind at one boundary
     - the acknowledge first, then send moves to the new acknowledged offset
     - ``event_buffer``
     - none
   * - an acknowledge and a time-out in the same cycle
     - the time-out still sets the rewind, applied after the acknowledge
     - ``event_buffer``
     - none
   * - an acknowledge and a full ring or full staging buffer
     - an acknowledge applied in a cycle releases a full ring in that cycle, and a word written to
       SDRAM releases a full staging buffer in that cycle
     - ``event_buffer``
     - none
   * - a processing reset or clock loss with an event open
     - image A: the header is patched with ``FLAG_TRUNCATED`` and the length written, and with
       ``FLAG_CLOCK_LOSS`` too when the close came from a clock loss, and the event is
       committed. A partial image B hit is dropped. The manager tells the images apart by the
       role's identifier, never by the event's contents.
     - ``event_buffer``
     - ``event_buffer_tb``, cases ``buffer_clock_loss_header_in_staging``,
       ``buffer_clock_loss_header_in_sdram``, the host reset close and the partial hits
   * - a processing reset with words in the event FIFO
     - the FIFO is reset on both sides and its words are lost. The recovery after a capture
       fault or clock loss, and a host reset of the processing domain, first wait up to 2 ms for
       the role to go idle and the FIFO to empty, so words are lost only at that time-out.
     - ``async_fifo``, ``reset_sequencer``
     - ``control_tb`` (the sequencing only)
   * - an offer to the packetizer with both packet slots full
     - it waits
     - ``eth_packetizer``
     - none
   * - two sources of event words
     - cannot meet. The event FIFO has one writer, the role's event stream through the processing
       shell's skid register, and the manager's header patch never shares a cycle with an input
       word (row above).
     - ``proc_event_skid``, ``event_fifo``, ``event_buffer``
     - none
   * - image A windows of two triggers complete together
     - the events leave in trigger order, each with its channel blocks in ascending channel order
     - ``wave_readout``
     - none

Image B's merge sends the hits of all channels as one stream in order of the ``sample_index``
of their time sample, then fraction, then channel, which is the order of sync epoch and time,
whenever and in whatever order they reach it.

Network
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Requests that meet
     - Outcome
     - Code
     - Testbench
   * - a register request while another executes
     - it waits in the receive FIFO and is classified afterwards. A repeat of the executing
       request is then answered from the cache.
     - ``eth_rx_parser``
     - ``tb_eth``
   * - requests from two hosts
     - the owner's are executed, the other host's answered with status 4 until the lease ends
     - ``eth_reg_server``
     - ``tb_eth``, case ``register_second_host_interleave``
   * - a frame arriving at a full receive FIFO
     - the frame is cut, marked with the overflow flag and counted as bad. A frame that starts
       while that frame's marker still waits for room is not written and is counted as bad
       with the overflow flag, so every frame is either passed on or counted.
     - ``eth_mac_rx``
     - ``tb_eth``, case ``receive_overflow``; ``tb_top_b``, case ``rx-overflow``
   * - an ARP request while a reply waits
     - the later request is dropped (the host repeats it)
     - ``eth_subsystem``
     - none
   * - an ARP reply, a register response and a data packet waiting together
     - rotating order, the last sender goes to the back, so each waits at most two frames
     - ``eth_tx_builder``
     - none
   * - acknowledges from two hosts
     - only the data host's are passed on, in arrival order
     - ``eth_packetizer``
     - ``tb_eth``

Resets
------

Each domain's reset is asserted asynchronously and released on two edges of its own clock. A
reset of one domain alone has the following effect at the interface.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect seen at the pins and registers
   * - system (system PLL unlocked)
     - everything restarts. Register owner, cache, data host and every stream pointer are
       cleared, the stream restarts at offset 0, the SDRAM contents are lost and the other
       domains are held. The board takes no frame until it is over.
   * - capture L or R (power-up, recovery, ``CTRL_RESET``)
     - that ADC's alignment is cleared and it is trained again. Its frames stop, so the
       processing domain raises ``capture_fault`` and the full recovery follows. ``CAP_LANE_DELAY``
       is kept.
   * - processing (power-up, recovery, ``CTRL_RESET`` bit 2)
     - samples, timestamp, epoch, counters, triggers, the role and the event FIFO are cleared.
       An open event is closed by the event buffer manager. The shell's settings and the role's
       settings are kept. The register bus, host link and event readout keep running.

A host reset of the processing domain (``CTRL_RESET`` bit 2) drains before it resets, as the
recovery after a clock loss does. From the run state of the sequencer it goes through these
steps:

1. New triggers are refused and counted as refused, and every access to 0x3000 to 0x3FFF and
   0x8000 to 0xFFFF is answered with status 2 at once. ``CTRL_STATUS`` shows step 14.
2. The sequencer waits until the role is idle and the event FIFO is empty, both for 16 system
   cycles in a row, or until the drain time-out of 1 to 2 ms has passed.
3. The processing domain is held for 64 system cycles with its crossing halves, and
   ``proc_in_reset`` rises (step 13). ``clock_loss`` stays low.
4. The domain is released and the samples align again. Accesses are answered normally again once
   the bridge is ready, and triggers are taken again from the release.

Every event committed before the hold is kept and read out. An event still open when
``proc_in_reset`` rises (only after the drain time-out, with a role that did not finish its
event) is closed by the event buffer manager with ``FLAG_TRUNCATED`` and its truncated length,
without ``FLAG_CLOCK_LOSS``, and image B's partial hit is dropped, so no partial event reaches
the host without the flag. A drain that ends on its time-out steps ``CTRL_DRAIN_CUTS``. In image B
the merge holds every hit for its hold time, so under a steady pulse rate the role is never idle
and the drain always times out, and the hits still held are lost. The count tells the host so.
To reset image B without loss, clear every channel's enable first and wait for the hold time. A clock loss or capture fault during the drain ends the host reset
and starts the recovery instead, which drains again and holds every domain. Capture resets
(bits 0 and 1) do not drain.

No port accepts a transfer while the logic behind it is in reset: the bridges answer status 2,
the event FIFO keeps its ready and valid low, the event buffer manager keeps ``event_ready`` low
while the processing domain is held, and the network unit keeps every handshake low during the
system reset.
