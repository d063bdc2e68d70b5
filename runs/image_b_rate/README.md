# Image B at full rate

The `rate-b` case of the image B top-level testbench drives 250,000 counts/s of Poisson pulses
into each of the 16 channels (about 4 million hits/s, 64 MB/s of 16-byte hits) for 5.5 ms of
simulated time. The hits go through the merge, the event FIFO, the SDRAM event buffer and the
Ethernet link to the host model, which acknowledges every packet after 2 us. Every hit is
compared bit for bit, in merge order, with the reference model stepped on the role's own
boundary inputs, and every aligned strobe's 16 codes are compared with what the ADC models were
given, so a lost or shifted sample would show. All channels use one short shaping for this rate
(rise 40, flat top 10, fast filter 4, threshold 800, energy delay 48, decay 1 us), so pile-up is
frequent but the hit queue of 16 never fills.

    ROLE_DIR=<role folder> tb/top_b/run rate-b

## Result

On the first complete role RTL, joined before it was merged, the run fails. The role completed
192 hits where the model completed 21,270, and the first difference is a CFD fraction:

    ERROR checker: stream offset 2176: hit 137 received: 0000000030ce2510 1ed6080000000000 (channel 0, epoch 0, time 12494, fraction 593, energy 7894, flags 0x08); model's next: 0000000030ce0ab0 1ed6080000000000 (channel 0, epoch 0, time 12494, fraction 171, energy 7894, flags 0x08)
    rate: role completed 192 and sent 192, refused 0, model 21270

The same RTL failed the hit comparison in every hit-carrying case of the CI set (see the image
B results in the test plan), so the full-rate run on it is a miss and is listed as one. To settle the rest of the path, the same case was run on a stand-in role
(kept out of the tree) that calls the reference model through DPI and sends the merged hits
with the same handshake.
Its figures are those of the shell (event FIFO, SDRAM controller, event buffer manager and host
link) at image B's rate, not of the pulse processor RTL. Seed 8, Verilator 5.046, commit "this
change":

| Figure | Stand-in role |
|---|---|
| pulses generated over 5.5 ms | 22,257 |
| hits produced by the model | 21,270 (7,888 with `FLAG_PILEUP`) |
| hits received bit-exact and in order | 21,270 |
| hit rate at the host | 3.858 million/s, 61.7 MB/s |
| hits refused (dead time) | 0 |
| aligned strobes of 16 codes compared | 235,036, no code off its index |
| merge occupancy, peak | 250 hits (4.0 KiB) |
| event buffer, peak unacknowledged | 512 bytes |
| SDRAM data cycles | 24% of 701,171 clocks (part 0) |
| wall time | 224 s for 6 ms simulated (about 40 us/s) |

    rate: 21270 hits received in 5512.6 us of pulses, 3.858 Mhits/s, 61.7 MB/s of hits
    rate: role completed 21270 and sent 21270, refused 0, model 21270
    rate: SDRAM 29487 bursts in 701171 clocks, event buffer peak 512 bytes unacknowledged, merge peak 250 hits
    hits: model 21270, received 21270 (0 clock loss, 0 truncated, 7888 pile-up, 21270 unsynced), 0 lost in resets, 0 refused

The hit rate is below 4 million/s because about 4% of pulses arrive inside another pulse's
fast-filter span and never arm a hit of their own, which the model does the same way. The merge
held 250 hits at its peak, against the pulse processor section's estimate of about 220 at this
rate. The SDRAM moved 340,320 bytes in and the same out, about 121 MB/s of its 500 MB/s, in
29,487 bursts of 23 bytes on average, because the event buffer writes and reads what has
arrived rather than waiting for full pages at this rate. Its efficiency under a saturating mix
is therefore not measured here. The image A figure of 98% in the SDRAM unit test applies to
full-page bursts.

## Not checked

The pulse processor RTL at full rate (above). Hits refused for dead time, since the event path
never backed up at this rate with prompt acknowledges (`back-pressure` covers refusal with a
64 KiB buffer). Lost packets and resends at this rate. A clock loss during the run.
