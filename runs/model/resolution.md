# Energy resolution, pile-up and charge field size from the reference model

These figures come from the reference model alone (`dgtz_model`), with image B's pulse processor
as defined in the pulse processor section of the specification. No RTL was involved. The tool
was built with `make -C model BUILD=$PWD/build/model tool` (g++ 12, `-O2`) and run from the
repository root. Every run uses one channel, the front end at its reset values and a fixed seed,
so the figures repeat exactly.

## Mono-energetic line at 10,000 counts/s

```
build/model/dgtz_model resolution --rate 10000 --amplitude 2000 --decay-ns 50000 --noise 2 \
  --rise 160 --flat 40 --duration-ms 400 --seed 1
```

The generator makes 2,000-code step pulses with a 50 ns rise and a 50 us decay on a baseline
at code 1,000, with 2 codes rms of white noise, at Poisson times. The shaper has a 4 us rise and
a 1 us flat top, and the other registers are at their reset values (pole-zero *F* = 6,
*M* = 127,968, energy delay 180, shift 22, gain 53,674).

```
hits 4122, pulses 4138 (first 20000 samples and last 1440 of each channel left out)
pile-up flagged 7.33% (302 of 4122 hits), true 8.02% (332 of 4138 pulses)
line: 3688 of 3820 clean hits within 3 sigma, mean 7998.02 units (3.9990 units per code)
FWHM 0.026%, 2.04 units, 0.510 codes (2.3548 sigma)
white-noise expectation: FWHM 2.13 units, 0.533 codes
```

The FWHM is 2.3548 times the rms of the clean hits (no pile-up or clock-loss flag) within three
standard deviations of the line, found by iteration. The white-noise expectation is the noise
gain of the exact energy filter (the trapezoid at the energy sample as an FIR on the input) with
the generator's noise plus the ADC's quantization noise. The measured width is 4% under it,
which is within the scatter of 3,688 hits. The 132 clean hits outside the line are pulses too
close together for the fast filter to resolve, and so are not flagged.

## Pile-up at 250,000 counts/s

```
build/model/dgtz_model resolution --rate 250000 --amplitude 1000 --decay-ns 5000 --baseline 7692 \
  --rise 40 --flat 16 --fast-length 4 --fast-threshold 512 --duration-ms 100 --seed 1
```

At the specification's rate a 50 us decay would pile the tails up beyond the ADC range, so this
run uses a 5 us decay, 1,000-code pulses, a 1 us rise and a 0.4 us flat top.

```
hits 23094, pulses 24614 (first 20000 samples and last 384 of each channel left out)
pile-up flagged 36.20% (8361 of 23094 hits), true 44.26% (10893 of 24614 pulses)
line: 12752 of 14733 clean hits within 3 sigma, mean 3987.57 units (3.9876 units per code)
FWHM 0.134%, 5.35 units, 1.342 codes (2.3548 sigma)
white-noise expectation: FWHM 4.28 units, 1.073 codes
```

| Figure | 10,000 counts/s | 250,000 counts/s |
|---|---|---|
| FWHM, percent of the line | 0.026% | 0.134% |
| FWHM, ADC codes | 0.510 | 1.342 |
| white-noise FWHM, ADC codes | 0.533 | 1.073 |
| pile-up flagged (of hits) | 7.33% | 36.20% |
| pile-up true (of pulses) | 8.02% | 44.26% |
| hits per pulse | 0.996 | 0.938 |

The true fraction counts pulses with another arrival inside the span (*E* - *k* - *l*, *E*]
around them. The flagged fraction is lower because two pulses closer than the fast filter can
resolve give one hit, and 6% of the pulses at 250,000 counts/s are lost that way. Those merged
pulses also widen the line, and 1,981 clean hits fall outside it. The line's mean sits 0.3% low.
We have not separated the ballistic deficit of the short flat top from the effect of unresolved
pile-up, and we have not tried a pile-up rejection finer than the fast filter.

## Charge field size

```
build/model/dgtz_model charge
```

This checks the sizes chosen for the later short- and long-gate charges. A single half-scale
pulse (8,192 codes, 10 ns rise, 1 us decay, no noise) is summed over 80 samples of the
baseline-restored input, starting at the pulse.

```
restored peak 7815, 80-sample gate sum 280767 (19 bits unsigned)
  shift 0: field 280767
  shift 1: field 140383
  shift 2: field 70191
bound, 16383 codes for 80 samples: 1310640 (21 bits), shift 1 needed
bound, 32767 for 80 samples: 2621360 (22 bits), shift 2 needed
```

The 20-bit field holds the half-scale pulse at shift 0 with 3.7 times to spare. A full 14-bit
step held for the whole gate needs shift 1, and full-scale 16-bit samples at the front end's
largest gain need shift 2. The gate integration itself is not defined yet, so this covers the
field sizes only.

The specification has since made both charges signed 20-bit fields (-524,288 to 524,287), and
the command of commit 8ad3922 counts the sign bit:

```
restored peak 7815, 80-sample gate sum 280767 (20 bits signed)
  shift 0: charge 280767
  shift 1: charge 140383
  shift 2: charge 70191
bound, 16383 codes for 80 samples: 1310640 (22 bits signed), shift 2 needed
bound, 32767 for 80 samples: 2621360 (23 bits signed), shift 3 needed
```

The half-scale pulse still fits at shift 0, with 1.9 times to spare. The full 14-bit step now
needs shift 2 and the full 16-bit sample shift 3, and the largest 1 us pulse the input carries
(16,283 codes, a sum of 558,085) saturates at shift 0 and fits at shift 1.

## Not checked

The figures are from the model alone. No RTL of image B exists yet, so nothing here says that
the RTL meets them, and the resource estimates in the specification are not synthesized.
