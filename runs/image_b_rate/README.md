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

## Result

    tb/top_b/run rate-b

The run below is seed 8 on commit 52e500a, with the pulse processor RTL of commit 4a05c7f joined
to the shell. It passes: every hit the model produced reached the host bit-exact and in merge
order, none was refused, and no sample left its index. The case was run again on commit 817d502, with the
smaller role of commit 76e60de (register file in block RAM, scanned merge), and gave the same
figures.

| Figure | Result |
|---|---|
| pulses generated over 5.5 ms | 22,257 |
| hits produced by the model | 21,269 (7,883 with `FLAG_PILEUP`) |
| hits received bit-exact and in order | 21,269 |
| hit rate at the host | 3.857 million/s, 61.7 MB/s |
| hits refused (dead time) | 0 |
| aligned strobes of 16 codes compared | 238,988, no code off its index |
| merge occupancy, peak | 250 hits (4.0 KiB) |
| event buffer, peak unacknowledged | 512 bytes |
| SDRAM | 31,500 bursts in 701,375 clocks |
| wall time | 192 s for 6 ms simulated (about 34 us/s) |

    rate: 21269 hits received in 5514.8 us of pulses, 3.857 Mhits/s, 61.7 MB/s of hits
    rate: role completed 21269 and sent 21269, refused 0, model 21269
    rate: SDRAM 31500 bursts in 701375 clocks, event buffer peak 512 bytes unacknowledged, merge peak 250 hits
    hits: model 21269, received 21269 (0 clock loss, 0 truncated, 7883 pile-up, 21269 unsynced), 0 lost in resets, 0 refused

The role has since been rebuilt around one datapath and one hits block per pair of channels
(commits d477a50, e5af16f and 40b7981). `rate-b` was run again on commit ec176c0, seed 8, and
passes with the same hit list: 21,270 hits bit-exact and in merge order, none refused, 3.854
million hits/s (61.7 MB/s), 31,449 SDRAM bursts in 699,279 clocks, a peak of 544 bytes
unacknowledged in the event buffer and 250 hits in the merge. The model produced one hit more
than in the table on this commit, and the role sent the same 21,270. `r2-long` on the same commit gave a trigger-out
step of 693.68 to 693.81 ns from ADC L's sampling instant over 112 relocks (8 seeds of 14),
the range image A gives.

    rate: 21270 hits received in 5519.3 us of pulses, 3.854 Mhits/s, 61.7 MB/s of hits
    rate: role completed 21270 and sent 21270, refused 0, model 21270
    rate: SDRAM 31449 bursts in 699279 clocks, event buffer peak 544 bytes unacknowledged, merge peak 250 hits

Before the role was complete, the same case failed on an unfinished copy of the role (192 hits
completed against the model's 21,270, the first difference a CFD fraction), and passed on a
stand-in role that calls the reference model through DPI (21,270 hits, the same rate figures).

The hit rate is below 4 million/s because about 4% of pulses arrive inside another pulse's
fast-filter span and never arm a hit of their own, which the model does the same way. The merge
held 250 hits at its peak, against the pulse processor section's estimate of about 220 at this
rate. The SDRAM moved about 340,000 bytes in and the same out, about 121 MB/s of its 500 MB/s, in
bursts of about 22 bytes on average, because the event buffer writes and reads what has
arrived rather than waiting for full pages at this rate. Its efficiency under a saturating mix
is therefore not measured here. The image A figure of 98% in the SDRAM unit test applies to
full-page bursts.

## Not checked

Hits refused for dead time, since the event path
never backed up at this rate with prompt acknowledges (`back-pressure` covers refusal with a
64 KiB buffer). Lost packets and resends at this rate. A clock loss during the run.
