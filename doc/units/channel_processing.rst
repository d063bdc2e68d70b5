Channel processing
~~~~~~~~~~~~~~~~~~

This section defines, bit for bit, what happens to a channel's samples between the ADC code and
the event: the shell's front end, and image A's trigger FIR, zero suppression, window and event
assembly. Image B's pulse processor has its own section. The C++ reference model (``model/``)
implements every rule here, and the testbench compares the RTL against it.

A sample is *valid* when ``capture_fault`` is low and its ``sample_index`` is not below
``restart_index``. The front end's delay lines start from zero at the first valid sample.
Image A's trigger FIR starts at the first sample after the processing reset instead, so its
history includes the samples before ``restart_index`` (see Trigger FIR).

Front end
^^^^^^^^^

Each channel has one front end in the shell with one MULT18X18D. Its input is the 14-bit
offset-binary ADC code *r* (0 to 16,383).

1. *x* = *r* - 8,192, signed.
2. *y* = sat16(((*x* - *offset*) x *gain* + 8,192) >>> 14). ``>>>`` is an arithmetic shift
   (floor), so halves round towards plus infinity, and sat16 limits the result to -32,768 to
   32,767. *y* is the corrected ``sample`` sent to the role.
3. *overrange* is set when *r* is 0 or 16,383, or when step 2 saturated.
4. *z* = sat16(-*y*) for negative polarity, otherwise *y*. With *k* the discriminator delay (0
   acts as 1), *d*\[*n*] = *z*\[*n*] - *z*\[*n* - *k*] in 17 bits, where *z* is zero before the
   first valid sample.
5. *hit*\[*n*] is set when the discriminator is armed, the threshold is not zero and
   *d*\[*n*] >= *threshold*. A hit disarms the discriminator. It re-arms at the first sample with
   *d*\[*n*] < *threshold* >>> 1, and that sample cannot hit. The discriminator is armed after
   reset. A sample that is not valid never hits, re-arms the discriminator and clears its
   history.
6. The ring word {*hit*, *overrange*, *r*\[13:0]} is written at address ``sample_index``\[11:0],
   for every sample, valid or not. ``sample_flags`` is {*hit*, *overrange*}.

The ring holds 4,096 words. The ring word of sample *n* can be read from the strobe after the
boundary presents sample *n* until sample *n* + 4,096 overwrites it.

Some hand-worked values, all from the unit tests:

.. list-table::
   :header-rows: 1

   * - *r*
     - *gain*
     - *offset*
     - *y*
     - *overrange*
   * - 8,195
     - 0x2000 (0.5)
     - 0
     - 2 (1.5 rounds up)
     - 0
   * - 8,189
     - 0x2000
     - 0
     - -1 (-1.5 rounds up)
     - 0
   * - 8,192
     - 0x4000 (1.0)
     - 100
     - -100
     - 0
   * - 16,382
     - 0x4000
     - -24,577
     - 32,767
     - 0
   * - 16,382
     - 0x4000
     - -24,578
     - 32,767
     - 1 (saturated)
   * - 16,383
     - 0xFFFF
     - 0
     - 32,764
     - 1 (largest code)

.. list-table:: Front-end symbols and their registers (addresses and resets in the processing shell's section)
   :header-rows: 1

   * - Symbol
     - Register field
   * - *gain*, *offset*
     - ``PROC_CH_GAIN`` [15:0], ``PROC_CH_OFFSET`` [15:0]
   * - *threshold*
     - ``PROC_CH_THRESHOLD`` [15:0]
   * - *k*, polarity
     - ``PROC_CH_DISC`` [3:0], [4]

Trigger FIR
^^^^^^^^^^^

Each image A channel has an 8-tap FIR on the corrected samples, on four MULT18X18D with two taps
per multiplier and sample.

*f*\[*n*] = sum over *j* = 0 to 7 of *c*\ :sub:`j` *y*\[*n* - *j*], exact in 35 bits, with *y*
zero before the first sample after the processing reset. Every sample from that one on enters the
history, valid or not. Then *g*\[*n*] = *f*\[*n*] >>> *shift* and
*fire*\[*n*] = *enable* and *g*\[*n*] >= *threshold*, compared in 36 bits. ``role_trigger`` is
asserted for sample *n* when *fire*\[*n*] is set and *fire*\[*n* - 1] is not. The role asserts
it a fixed ``trigger_latency`` samples after it received sample *n*, and the shell subtracts that
latency so that ``trigger_index`` is *n*.

Note that eight taps of -32,768 on samples of -32,768 sum to 2\ :sup:`33`. A threshold of
0x7FFF_FFFF is reached at the second such sample, and a 32-bit sum would have wrapped.

Window and zero suppression
^^^^^^^^^^^^^^^^^^^^^^^^^^^

For an accepted trigger at index *n*, the window of channel *c* is the ring words of samples
*n* - *P* to *n* - *P* + *L* - 1, as stored, with their hit and overrange bits. *L* is 1 to
1,024 (0 acts as 1, larger values as 1,024) and *P* is cut to *L* - 1.

With suppression on, window sample *i* is marked when \|*s*\[*i*]\[13:0] - *b*\| > *t*. It is
kept when a marked sample lies between *trail* samples before it and *lead* samples after it,
within the window. A segment is a maximal run of kept samples. With suppression off the whole
window is one segment. A channel with no kept sample still has its channel word, with zero
segments.

Channel flags, which every enabled channel of the event carries, are set as follows.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``FLAG_CLOCK_LOSS``
     - *n* - *P* < ``restart_index``, or ``capture_fault`` was asserted while the window was open
   * - ``FLAG_RING_OVERWRITE``
     - a window sample was overwritten in the ring before it was copied

The event flags are the OR of the channel flags and the trigger's flags.

.. list-table:: Image A symbols and their registers (addresses and resets in the image A role's section)
   :header-rows: 1

   * - Symbol
     - Register field
   * - *L*, *P*, readout mask
     - ``WAVE_WINDOW`` [10:0], ``WAVE_PRETRIGGER`` [9:0], ``WAVE_MASK`` [15:0]
   * - suppression enable, *lead*, *trail*
     - ``WAVE_ZS_CONTROL`` [0], [11:8], [15:12]
   * - *b*, *t*
     - ``WAVE_ZS_BASELINE`` [13:0], ``WAVE_ZS_THRESHOLD`` [13:0]
   * - FIR *enable*, *shift*
     - ``WAVE_FIR_CONTROL`` [0], [12:8]
   * - FIR *threshold*
     - ``WAVE_FIR_THRESHOLD`` [31:0], signed
   * - *c*\ :sub:`j`
     - ``WAVE_FIR_COEFF`` + *j*, [15:0] signed

Event assembly
^^^^^^^^^^^^^^

The word layout is given under Event formats. An event holds the three header words and, for each
channel in the readout mask in ascending order, a channel block. Its length is
3 + sum over channels of (1 + sum over segments of (1 + ceil(*count* / 4))). The channel mask in
word 0 is the readout mask, and a channel block's length counts its own channel word.

As an example, take trigger number 7 at time 0x12_3456 in epoch 1, fired by software, with
*L* = 8, *P* = 2 and channels 0 and 2 read. Channel 0 has suppression off. Channel 2 has it on
with *b* = 0x400, *t* = 0x20 and one sample of lead and trail, and its window holds 0x0401,
0x0400, 0x0402, 0x8480, 0x0450, 0x0410, 0x0401, 0x0400. Samples 3 and 4 are marked, so samples
2 to 5 form one segment. The event is 10 words long:

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Contents
   * - 0
     - 0xE540_0005_0000_000A
     - marker, flags (software), mask 0x0005, 10 words
   * - 1
     - 0x4000_0000_0012_3456
     - epoch 1, time
   * - 2
     - 0x0000_0007_0008_0002
     - number 7, *L* = 8, *P* = 2
   * - 3
     - 0xC000_0001_0000_0004
     - channel 0, one segment, 4 words
   * - 4
     - 0x0000_0000_0000_0008
     - segment at offset 0, 8 samples
   * - 5
     - 0x0400_03FF_0401_0400
     - samples 0 to 3
   * - 6
     - 0x03FF_0400_0401_0402
     - samples 4 to 7
   * - 7
     - 0xC200_0001_0000_0003
     - channel 2, one segment, 3 words
   * - 8
     - 0x0000_0000_0002_0004
     - segment at offset 2, 4 samples
   * - 9
     - 0x0410_0450_8480_0402
     - samples 2 to 5, the discriminator bit set on sample 3

On the byte stream word 0 goes first, least significant byte first, so the event starts with
0x0A, 0x00, 0x00, 0x00, 0x05, 0x00, 0x40, 0xE5.
