# Image A at full rate

The top-level case `rate-a` runs image A at the write rate the specification asks for. Pulses on
all 16 channels trigger 100 full events (16 channels x 1,024 samples, zero suppression off,
33,048 bytes each) one every 5,287 samples, which is 7,566 triggers/s or 250.0 MB/s. The host
model takes 2,000 bytes every 20 us (100 MB/s) and acknowledges only what it has taken, so the
event buffer fills during the 13.1 ms burst and empties after it. The SDRAM model runs at its
data-sheet timing, and the board can send up to its 1 MiB window ahead of the acknowledges.

The case passes when no trigger is refused, every event matches the reference model word for
word with no flag set, the samples stay aligned for the whole run, and every strobe's 16 codes
are the ones the ADC models were given. It also reports two figures. SDRAM efficiency is the
cycles that move a data word (`mem_wr_ready` or `mem_rd_valid`) over the cycles in which data
waits for the SDRAM: a command is pending or a burst has words left, plus any gap of up to four
cycles between one burst and the next command, which is the event buffer's burst boundary. The
event buffer's occupancy is the committed stream the host has not yet acknowledged
(`CTRL_BUF_WRITE - CTRL_BUF_ACK`), sampled every system cycle.

    tb/top/run rate-a

The run below is seed 63 on commit 52e500a, with the shell of that commit (slip detection,
draining host reset, the event buffer's new input and boundary stages) and image A's role as it
stood before commit 24c1e42. The first run of the case, on commit 39c4ca1 with the RTL of commit
945a88e, gave the same counts and an SDRAM efficiency of 90.99%.

| Figure | Target | Measured |
|---|---|---|
| Triggers accepted | 100 of 100 | 100 |
| Triggers refused, dead samples | 0 | 0 and 0 |
| Events compared word for word | 100 | 100, no flag |
| Write rate at the trigger rate | 250 MB/s | 250.0 MB/s |
| SDRAM efficiency while data waits | 85% (specification, memory bandwidth) | 94.61% |
| SDRAM busy over the whole run | | 46.67% |
| Event buffer peak occupancy | 64 MiB held | 1,999,336 bytes (60.5 full events) |
| Drained after the last trigger | | 15.2 ms |

```
rate-a: 100 triggers every 5287 samples (7566/s): 100 accepted, 0 refused, 0 dead samples
rate-a: 3304800 bytes, 250.0 MB/s at the trigger rate; drained 15198.5 us after the last trigger
rate-a: SDRAM 1652400 data cycles in 1746501 waiting cycles, efficiency 94.61 %; busy 46.67 % of 3540398 cycles
rate-a: event buffer peak 1999336 bytes unacknowledged (60.5 full events)
checked 100 events (0 with clock loss, 0 truncated, 0 overwritten), 1638400 samples, 3304800 stream bytes
1137372 aligned strobes of 16 codes checked, 0 resent words compared, 0 register requests repeated
PASS ratea
```

The SDRAM moved 3.30 MB of writes and 3.30 MB of reads, so no byte was sent twice. The memory
unit's section derives 98.1% for full-page bursts, and the unit test measured 98.02% with its command
queue kept full. We did not break down the difference to the 94.61% here. The likely causes are
the event buffer's shorter bursts (the tail of each event, and reads no longer than the
committed data) and its four cycles between bursts. The figure stays above the 85% that the
architecture asks of the controller under this mix. The peak of 2.0 MB is what 13.1 ms at
250 MB/s in and 100 MB/s out leaves behind, 3% of the 64 MiB buffer.

The Poisson case `r7` is kept beside it. With triggers at random times, 7,630/s on average, and
two event buffers per channel, a quarter of them come while both buffers are still busy and
are refused as dead time, while periodic triggers at 7,566/s are all accepted. The run of `r7`
on commit 39c4ca1 (RTL of commit 945a88e; seed 12, pulses over 10 ms, `tb/top/run r7`) gave:

```
91 pulses: 67 accepted, 24 refused, 99236 dead samples
checked 67 events (0 with clock loss, 0 truncated, 0 overwritten), 1097728 samples, 2214216 stream bytes
```

Not checked here: a full event buffer (64 MiB cannot be filled in simulation time), zero
suppression at this rate, lost packets or acknowledges during the burst, seeds other than 63,
and image B's rate of 64 MB/s, whose role is not built.
