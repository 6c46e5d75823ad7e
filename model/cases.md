<!-- =========================================================================== -->
<!-- cases.md - testbench cases and their files -->
<!-- =========================================================================== -->

# Elnath-TMU test cases

## 1 Cases

Each case is one testbench run, selected with `+test=NAME`. `gen_cases.py` writes every case into its own folder under `tests/cases/` from fixed seeds, so the folders are identical on every run of the generator, which takes about 3 s. The expected samples come from the reference model `tmu_model.py`, which implements sections 3 and 4 of the block specification. Every expected sample depends only on its own quad, the descriptors and the generation of the texture (section 2), so a stream can be stopped and resumed at any quad boundary.

The `directed` case is the exception: the `corner` run plays it before its own stream. The sizes of the cases are listed below. The window is the first beat of the throughput measurement, and 0 where a case has none.

| Case         | Quads | Beats | Window | `lines.hex` | Steps |
|--------------|------:|------:|-------:|-------------|------:|
| `basic`      |   320 |   640 |      0 | no          |     0 |
| `random`     | 2,000 | 4,000 |      0 | no          |     0 |
| `trilinear`  |   400 |   800 |      0 | no          |     0 |
| `workload`   | 2,368 | 4,736 |    640 | no          |     0 |
| `missstream` |   512 | 1,024 |      0 | no          |     0 |
| `thrash`     |   480 |   960 |      0 | yes         |     0 |
| `credits`    |   256 |   512 |      0 | no          |     0 |
| `reset_core` | 1,200 | 2,400 |      0 | no          |     0 |
| `reset_ring` |    64 |   128 |      0 | no          |     0 |
| `errors`     |   389 |   778 |      0 | yes         |     3 |
| `corner`     |   744 | 1,488 |      0 | no          |     0 |
| `ring`       |    16 |    32 |      0 | no          |     0 |
| `directed`   |    48 |    96 |      0 | yes         |     8 |

### 1.1 basic

All eight descriptors are used in turn, four bilinear and four trilinear, and every wrap mode appears on u and on v. Sizes run from 1x1 to 4096x256, and the level chain of descriptor 2 (BASE 0xFFFFF000) crosses the top of the 34-bit line address space. The quads are placed at random with u and v from -1.5 to 2.5, with random rotation and up to 2:1 anisotropy, at scales from 8x magnification to two levels beyond the last level. The bench runs it with an ordinary L2 and compares every sample beat.

### 1.2 random

The eight descriptors have random bases, sizes and last levels, including size fields of 13 to 15, which are read as 12. Wrap modes and filters are shuffled so that each appears on both axes. The quads have u and v from -2 to 3 and derivatives from 1/16 texel to beyond the last level. About 4% of the coordinates are replaced by zeros, denormals, infinities, NaNs, the smallest normals, ±1e6, ±1e30, ±3.4e38, values next to ±128, or random bit patterns. In 94 quads the second beat names a different descriptor, which the block must ignore. Tags are random. The expected samples do not depend on the bench's timing, so runs with any `+seed` compare against the same file.

### 1.3 trilinear

Eight trilinear descriptors cover sizes from 1x1 to 4096x256, last levels from 4 to 15 and every wrap mode on each axis. Each quad sets its largest derivative so that the LOD is 256 times an octave plus a chosen fraction. The fractions include 0, 1, 2, 64, 127, 128, 129, 200, 254 and 255 as well as random values, and the octaves run from below zero to two beyond the last level, so passes at the last level with the fraction forced to 0 are included.

### 1.4 workload

Descriptor 0 is a 64x64 bilinear texture with repeat wrap and all seven levels, 352 lines in one contiguous chain. No set holds more than three of these lines, so tree pseudo-LRU always finds an invalid way for a new one and never evicts a line of the chain. The warm-up (beats 0 to 639) places one quad in every tile of levels 0 and 1. The window then holds 1,024 quads at 1:1 texel spacing over all of level 0 (beats 640 to 2,687), followed by 1,024 quads at 1.5:1 spacing, which select level 1 (beats 2,688 to 4,735). The generator checks that every line read in the window was read during the warm-up, that no pass needs more than two lookups in one tag bank, and that no beat has a bank conflict.

The bench keeps `sc_samp_ready` high and sends the window beats whenever `sc_frag_ready` allows. It measures samples per 1,000 cycles from the delivery of the sample of beat 640 to the last sample, and for each half, so the warm-up misses are not counted. Each figure must be at least 950 for each filter lane. The window is then offered again at one quad each 4 / `LANES` cycles (four cycles at one lane), the rate at which the lanes filter, and the hit latency is taken from that pass. The run also provides the switching activity for power analysis.

### 1.5 missstream

Descriptor 0 is a 4096x256 bilinear texture, and descriptor 7 is left at 0 for the bench's directed quads. Each quad covers a 2x2 block of tiles that no earlier quad touched, so it needs four new lines, two in each tag bank, and the case reads 2,048 lines in all. The bench runs it with a fixed L2 latency near 100 cycles and all 8 credits. It checks that up to 8 requests are in flight, and it reports the beat rate and `COUNT_HELD`.

### 1.6 thrash

Descriptor 0 is a 256x256 bilinear texture with clamp. `lines.hex` holds ten level-0 line addresses 128 lines apart within each group. The first five, the tiles (2, 4), (2, 12), (18, 4), (18, 12) and (2, 20), share set 36 in tag bank 0. The last five, the tiles (3, 4), (3, 12), (19, 4), (19, 12) and (3, 20), share set 37 in tag bank 1. Each group has the tags 0x10000 to 0x10004. Each quad's footprint lies inside one of these tiles, and the quads visit the ten lines in 48 rounds, each round in a new random order, so both sets thrash at once. A line is therefore often read again while its entry is still outstanding. The bench runs it with a long L2 latency, compares every sample with the model, and checks that every request of the stream is for one of the ten lines. Before the stream the bench runs directed quads of its own on descriptor 7, which the case leaves at 0.

### 1.7 credits

Descriptor 0 is a 512x512 bilinear texture, and descriptor 1 a 256x256 trilinear texture with mirrored repeat. About 70% of the quads go to a new random place at 1:1 to 8:1 spacing, and the rest return near one of the eight quads before them, so misses, merges into outstanding entries and hits are mixed. The bench returns credits late, so that at most 1 or 2 requests are outstanding, and checks that the stream completes with correct samples.

### 1.8 reset_core

The stream mixes four descriptors. A resident 64x64 texture is swept at 1:1 (40% of the quads), new tiles of a 4096x256 texture are walked (10%), and random quads go to a 256x256 trilinear texture (20%) and a 1024x1024 clamped texture (30%). The bench asserts `rst_core_n` in mid-traffic with L2 requests in flight, and injects a stale fill after the reset. Descriptors 4 to 7 are left at 0. After the reset the bench writes the descriptors again from `desc.hex` and resumes the stream at a quad boundary in the first cycle in which `sc_frag_ready` is high. The samples of beats that were accepted and not delivered before the reset are not expected. After the stream the bench uses descriptor 7 for directed quads around seven more core resets (*Elnath-TMU top-level testbench*, section 6.9).

### 1.9 reset_ring

This is a short stream of the same mix, from another seed. The bench resets the ring in mid-frame while the quads run, and checks that the samples and the descriptors are unchanged.

### 1.10 errors

Descriptor 0 is a 64x64 bilinear texture. In the first step, 256 quads each read one level-0 tile, every tile once in random order, and the next 128 quads return to tiles already read, so they hit. The bench returns some lines with a non-zero response and sends fill beats for entries that are not issued. Because a line with an error response carries the normal data, the expected samples are unchanged. The bench checks `COUNT_ERRORS` and `STATUS.DROPPED`, and that later hits on an error line report nothing further.

The second step, draw 1, reads level-1 tiles (0, 0) and (1, 0), which the first step never reads. The bench returns the second with an error response. The bench then invalidates the cache, and the third step, draw 2, reads these two tiles and level-0 tile (5, 5). Its samples are computed from generation 1 of the texture, which the bench's L2 returns from the invalidation on, so a draw that still hits the old lines fails. `lines.hex` holds the lines that each draw must request.

### 1.11 corner

The eight descriptors are 64x64 textures with the wrap pairs (repeat, repeat), (mirror, mirror), (clamp, clamp) as mode 2, (clamp, clamp) as mode 3, (repeat, mirror), (mirror, clamp), (clamp, repeat) and (mirror, repeat), the last one trilinear. Each descriptor has 93 quads. There are 25 quads at 1:1 with pixel (0,0) from texel 3.0 to 4.0 in quarter steps on each axis, around the tile corner at texel (4, 4), and 16 at the edges and corners of the texture. In 36 more, u and v are each one of -2, -0.3, 0, 1, 2.999 and 3, and in the last 16 they are ±1e6 or ±1e30.

### 1.12 ring

All fields of the eight descriptors differ from one descriptor to the next, for register write and read-back checks. The 16 quads use every descriptor, so their samples confirm that the written values took effect.

### 1.13 directed

Five descriptors serve eight steps, each played by the bench on its own from a clean cache. Descriptor 0 is a 1024x1024 bilinear texture with one level and clamp, at BASE 0x00C00000, so that tiles 16 apart across or 8 apart down share a set. Descriptor 1 is a 64x64 trilinear texture with repeat and all seven levels, at BASE 0x00D00001, and descriptor 2 reads the same texture bilinear. Descriptors 3 and 4 are 64x16 and 16x64 bilinear textures with all seven levels.

Steps 0 to 2 read line A (tile (0, 0) of descriptor 0), then tiles (0, 8), (16, 8) and (0, 16), one quad each, and then a quad whose samples 0 and 2 read A and whose samples 1 and 3 read line B, tile (16, 0), 64 texels to the right. All five lines are in set 0. Steps 3 to 5 do the same in set 4. Step 3 reads tile (0, 0) of level 0 of descriptor 1 through descriptor 2, step 4 reads tiles (2, 8), (18, 0) and (2, 16) of descriptor 0, and step 5 is one trilinear quad at LOD 128 whose level-0 pass reads only tile (0, 0) of level 0 and whose level-1 pass reads only tile (0, 0) of level 1. These two lines are 256 lines apart, the size of level 0, so they share a set. Steps 6 and 7 read, one quad each, the corner tiles, the middle tile of the top row and the middle tile of the left column of every level of descriptors 3 and 4, at the bilinear level of the tile. The generator checks that every quad of steps 0, 1, 3, 4, 6 and 7 reads exactly one line, and that the quads of steps 2 and 5 read the lines given above.

`lines.hex` holds, step by step, the lines that each step requests from the clean cache.

## 2 Files

Every file is read with `$readmemh`. It holds one hexadecimal word per line without address markers, after a first line that marks it as generated. The files of a case folder are listed below.

| File        | Words                  | Digits | Content                                                                                   |
|-------------|------------------------|-------:|-------------------------------------------------------------------------------------------|
| `desc.hex`  | 16                     |      8 | `DESC_BASE0`, `DESC_FORMAT0`, `DESC_BASE1` and so on to `DESC_FORMAT7` (words 0x00 to 0x0F) |
| `frag.hex`  | one per beat           |     36 | bits 127:0 `sc_frag_coord`, 137:128 `sc_frag_tag`, 140:138 `sc_frag_desc`, 143:141 zero    |
| `samp.hex`  | one per beat           |     20 | expected beat, bits 63:0 `sc_samp_data`, 73:64 `sc_samp_tag`, 79:74 zero                  |
| `count.hex` | 2                      |      8 | number of beats, first beat of the window                                                |
| `lines.hex` | up to 256              |      9 | 34-bit line addresses for directed checks (section 1 gives their meaning)                |
| `steps.hex` | two per step, and two  |      8 | first beat and first word of `lines.hex` of each step, then the numbers of beats and lines |

Beats 2i and 2i + 1 form quad i. Texture memory is not stored. For line address L and texel n = 4w + t (word w and texel t, 0 to 3 each), the testbench L2 returns the RGBA8 value below, with all products taken modulo 2^64. The generation g is 0 except in the last step of `errors`, where it is 1.

```
h     = L * 0x9E3779B97F4A7C15 + n * 0xC2B2AE3D27D4EB4F + g * 0x94D049BB133111EB
h     = h xor (h >> 29)
h     = h * 0xBF58476D1CE4E5B9
h     = h xor (h >> 32)
texel = h mod 2^32
```

Word w is line bits 128w + 127 to 128w, and texel t is bits 32t + 31 to 32t of its word. Fill beat 0 carries line bits 255:0. A line returned with an error response carries the same data.

## 3 Running

The cases are regenerated and the model's own checks are run as follows.

```
python3 model/gen_cases.py
python3 -m pytest model -q
```

`gen_cases.py --out DIR` writes the folders elsewhere. The model and the generator use only the Python 3.11 standard library, and the checks need pytest. The checks in `test_model.py` compare the model with results worked out by hand from the specification. They cover texel centres and half-texel blends on a magnified 4x4 texture, clamp at both edges, mirrored repeat at -0.3, the LOD of 1:1, 1.5:1 and 2:1 quads, level selection, trilinear blends, the FP32 special values, the line layout of square, 64x16 and 16x64 textures at several levels, and the generation of the texel hash. One check confirms that a sample one bit off is reported as a failure.
