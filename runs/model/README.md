# Energy resolution, pile-up and pulse-shape figures of image B

Image B's energy resolution, pile-up and pulse-shape discrimination figures come from the
reference model alone, through three commands of `dgtz_model`. Every figure below was made by
the model of commit 8ad3922, built with `make -C model BUILD=$PWD/build/model tool` (g++ 12.4,
`-O2`) and run from the repository root. Each run is one channel with the front end at its reset
values and a fixed seed, so it repeats exactly. The earlier runs at other settings are in
`resolution.md`.

| Figure | Command | Result | Run time |
|---|---|---|---|
| energy resolution at a 5,000-code line | `dgtz_model energy` | FWHM 5.23 units, 0.026% (1.31 codes), 9,103 hits in the fit | 4 s |
| hits marked pile-up at 250,000 counts/s | `dgtz_model pileup` | 87.10% +- 0.11% of 90,285 hits, 86.94% expected | 3 s |
| smallest marked separation of two pulses | `dgtz_model pileup` | 16.75 samples (419 ns) for a pair alone, 15.79 in the train | |
| pulse-shape figure of merit | `dgtz_model psd` | 6.22 at 2,000 codes, 0.84 at 200 codes | 13 s |
| short-to-long ratio, 2,000 against 200 codes | `dgtz_model psd` | differs by 0.0002 and 0.0008, bounds 0.019 and 0.024 | |

## Energy resolution

The pulses are 5,000-code steps (the height once the decay is pole-zero corrected) with a 50 ns
rise and a 50 us decay, at 10,000 counts/s for 1 s, on baseline code 1,000 with 4 codes rms of
Gaussian noise. Every pulse processor register is at its reset value, so the shaper has a 4 us
rise and a 1 us flat top and the energy scale is 4 units per code. The command prints the
registers it used.

We histogram the energies of the hits without `FLAG_PILEUP` or `FLAG_CLOCK_LOSS` in bins of one
unit and fit a Gaussian as a parabola in ln *N*, weighted by *N*, over the bins with at least five
hits within 2.5 standard deviations of a clipped first estimate.

```
hits 10059 (first 20000 samples and last 1440 left out), 9297 without pile-up or clock-loss flag
fit: Gaussian on 13 bins of 1 unit within 2.5 sigma, 9103 hits
peak 19994.99 units (3.9990 units per code), sigma 2.221 units
FWHM 5.23 units, 0.0262% of the peak, 1.308 codes
clipped estimate: FWHM 5.11 units (2.3548 rms of 9152 hits within 3 sigma)
expected from white noise through the filter and the energy baseline, with the rounding of e, eb and the energy: FWHM 5.07 units
```

The expectation treats a hit's energy as one filter on the input: the trapezoid at the energy
sample less the energy baseline, which averages the trapezoid with weight 2^-*kb2* up to 17
samples before the arming sample. The trapezoid alone gives 4.23 units (the white-noise
expectation of `dgtz_model resolution` with the same pulses), so most of the difference comes
from the energy baseline's own noise. The fit lies 3% above the expectation, about four
times the statistical error of its width, and we have not traced that rest.

## Pile-up

The pulses are 500-code steps with a 50 ns rise and a 50 us decay at 250,000 counts/s for 400 ms,
on baseline code 1,000 with 2 codes rms of noise. The tails pile up to 6,250 codes on average,
which this amplitude keeps inside the ADC range. Every register is at its reset value.

With these settings the marking rules reduce to one window. A hit armed at sample *a* is marked
when another sample arms from *a* - 179 to *a* + 180. The energy span rule reaches back to
*a* + *E* - *k* - *l* + 1 = *a* - 179, and the hit waits until *a* + *E* = *a* + 180, because
its long gate closes by *t* + 40 <= *a* + 59. The gate rule reaches back only to *t* - 39 >=
*a* - 40, inside the span rule. The fast filter merges pulses closer than its resolving time
*tau*, and a pulse inside *tau* of the last one extends the merge. For Poisson pulses at *rho*
per sample a hit is therefore unmarked when no pulse comes from *tau* to 180 samples after it and
none from *tau* to 179 samples before it, which to first order gives

*f* = 1 - exp(-*rho* (*Wb* + *Wa* - 2 *tau*)), with *Wb* = *k* + *l* - *E* - 1 = 179 and *Wa* = *E* = 180.

The command also solves the two renewal equations for chains of pulses closer than *tau*, which
the first-order form leaves out, and compares the measured fraction with that value. It stops
with an error when the gates move the windows (a long gate closing after the energy sample, or a
gate rule reaching past the span rule).

The separation scan places two noise-free pulses 0 to 400 samples apart in steps of an eighth of a
sample:

```
  0.000 to 16.625: 1 hit(s), 0 marked
  16.750 to 179.625: 2 hit(s), 2 marked
  179.750 to 180.625: 2 hit(s), 1 marked
  180.750 to 400.000: 2 hit(s), 0 marked
```

Our first version took *tau* from this scan of a pair alone and put the expectation 2.9 standard
errors under the measured fraction. Between pulses the tails of earlier ones pull the fast filter
down by about *rho* *A* *kf*^2 (200 here), so the train resolves pulses that a pair alone merges.
The command now repeats the scan with the pair on the tail of an earlier pulse at the train's mean
level (*rho* *A* times the decay, 6,250 codes), over 16 phases of the first pulse, and takes the
mean as *tau*. The phases give 15.69 to 15.88 samples.

| *tau* from | *tau* (samples) | hits per pulse, exp(-*rho* *tau*) | marked, first order | marked, with chains | measured |
|---|---|---|---|---|---|
| pair alone | 16.75 | 0.9006 | 86.92% | 86.77% | 87.10% +- 0.11% |
| pair on the train's mean tail | 15.79 | 0.9061 | 87.08% | 86.94% | 87.10% +- 0.11% |

The measured hits per pulse are 0.906 (90,285 hits of 99,645 pulses), and the marked fraction now
lies 1.4 standard errors above the expectation.

## Pulse-shape discrimination

Both shapes have a 40 ns rise (about 3.5 samples from 10% to 90%), a 50 ns fast decay and a
400 ns slow decay, and differ in the share of the integral in the slow decay, 10% and 30%. At an
amplitude *a* both integrate to 2 *a* code samples (*a* times the fast decay in samples). They
run at 2,000 and 200 codes, at 10,000 counts/s for 400 ms each, on baseline code 1,000 with 2
codes rms of noise. The registers are at their reset values but for the threshold (64) and the
charge shift (0), so the gates are *P* = 4, *Ls* = 8 and *Ll* = 40. The ratio is the short charge
over the long charge of every hit without a pile-up or clock-loss flag, and each ratio histogram
gets the Gaussian fit above with bins of a quarter of its clipped width. The figure of merit is
the distance of the two peaks over the sum of their FWHMs.

| Amplitude | Ratio, 10% slow | FWHM | Ratio, 30% slow | FWHM | FOM |
|---|---|---|---|---|---|
| 2,000 codes | 0.8977 | 0.0074 | 0.7816 | 0.0113 | 6.22 |
| 200 codes | 0.8979 | 0.0730 | 0.7823 | 0.0655 | 0.84 |

About 3,700 hits per shape and amplitude enter the fits. The command prints both histograms at
2,000 codes, and their peak bins read:

```
  0.7808      0   1130
  0.7845      0    815
  ...
  0.8955   1718      0
  0.8992   1015      0
```

The mean long charge is 3,424 at 2,000 codes against an integral of 4,000, so with *kf* = 8 the
reset pre-gate opens the gates after the pulse has begun. A pre-gate of 6 takes 3,960, but at
2,000 codes the ratio widens to 0.029 and the figure of merit falls to 1.77 (100 ms runs), so we
kept the reset gates. The model has no photoelectron statistics, so these figures reflect the
electronic noise alone.

The gates open at the time sample so that the ratio of one shape does not depend on its
amplitude. The command checks that the ratio at 2,000 and at 200 codes differs by less than the
change that moving the end of the short gate by one sample gives at 2,000 codes, the smaller of
one sample shorter and one sample longer:

```
slow fraction 0.100: ratio 0.8977 at 2000 codes, 0.8979 at 200, difference 0.0002, bound 0.0188 (short gate one sample shorter 0.0271, longer 0.0188): within
slow fraction 0.300: ratio 0.7816 at 2000 codes, 0.7823 at 200, difference 0.0008, bound 0.0240 (short gate one sample shorter 0.0309, longer 0.0240): within
```

The check fails once the gates follow the arming sample. With `--energy-delay 0 --fast-threshold
150 --duration-ms 100` the crossing search ends at the arming sample, the ratios differ by 0.162
and 0.172 against bounds of 0.099 and 0.092, and the command exits with 1.

## Failures and what was not checked

Each command exits with 1 when it cannot form its figure. With `--fast-threshold 1048575` no
pulse arms, and all three commands failed that way. `dgtz_model pileup --long-gate 200` fails
because the long gate then moves the windows.

The figures are from the model alone, and no RTL was run. The last 3% of the line width is not
explained. The pile-up expectation assumes one resolving time for all pulses, which holds for the
single amplitude of this train but not for a spectrum. The two pulse shapes are synthetic, and
the figure of merit leaves out the photoelectron statistics that limit a real scintillator.
