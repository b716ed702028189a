DRC window coverage: seeds 24 to 55
===================================

The DRC deck judges 38 of the die's 187 windows in each draw, and the default
draw with seeds 1 to 23 had judged 161 of them (86.1%), short of the 90%
target (see the record DRC V1.S.3 and the M2 rails). This record gives the
further draws that brought the union over the target, on the same final
database. No draw found a marker of a rule that stock blocks do not break,
so signoff/pending lost its last row at commit 53266a3.

Draws
-----

Each draw is ``signoff run signoff/coosa_brc.toml --only drc --seed N`` in
its own ``--out`` folder, on the final database of the working build, whose
.odb is byte-identical to that of run S3 (commit e498908). Seeds 24 and
25 ran on 7 cores each, two at a time, and seeds 26 to 55 on 3 cores each,
six at a time. A draw took 18 to 31 minutes, of which about 10 are spent
exporting the database and cutting the windows before the deck runs. Every
draw passed, and the stock markers, which sign-off counts but does not
judge, are given for the record.

====  ===========  ===============  =====  ==============
seed  non-stock    stock markers    union  windows added
      markers      (not judged)
====  ===========  ===============  =====  ==============
24    0            21,254           161    -
25    0            21,359           161    -
26    0            22,539           161    -
27    0            20,804           162    16,2
28    0            22,558           164    2,9 15,0
29    0            22,458           165    12,0
30    0            21,577           165    -
31    0            20,330           165    -
32    0            22,004           165    -
33    0            22,577           165    -
34    0            22,152           165    -
35    0            21,469           165    -
36    0            21,545           167    1,0 6,10
37    0            21,912           168    10,9
38    0            21,612           169    14,10
39    0            20,871           169    -
40    0            21,277           169    -
41    0            21,177           169    -
42    0            22,374           169    -
43    0            22,055           169    -
44    0            21,623           169    -
45    0            22,379           169    -
46    0            22,456           169    -
47    0            20,213           169    -
48    0            21,848           169    -
49    0            20,184           170    2,10
50    0            21,748           170    -
51    0            21,655           170    -
52    0            20,729           170    -
53    0            21,139           171    9,10
54    0            21,780           171    -
55    0            21,970           171    -
====  ===========  ===============  =====  ==============

Windows are given as column and line from the south-west corner, on the
sampler's grid of 17 columns by 11 lines (about 9.5 by 9.9 um).

Union
-----

``scripts/drc_window_union.py --jobs 14 --die 161.838 109.35`` over the 56
output folders (the default draw and seeds 1 to 55) printed::

   drc windows: seed55: 38 windows, union 171 of 187
   drc windows: union 171 of 187 = 91.4% of the die
   drc windows: not drawn (column, line): 0,0 0,8 0,9 0,10 4,9 5,8 5,9 5,10 7,10 8,10 16,1 16,6 16,7 16,8 16,9 16,10

and exited 0. On the first 24 folders the same script prints ``under 90%
FAIL`` and exits 1, which is its failure case on real data. For the ten
windows added by these draws, a count of each clip's small shapes by square
was also printed: in every one, 67 to 86% of them lie in the square named,
and no other square holds more than 15%.

The sampler weights a window by the signal wires in it, so the 16 windows
never drawn are those with the fewest: the north edge over the three
snapshot buffers and the noise memory (lines 8 to 10, columns 0 to 8), the
east column over the basis memory and beside the output pins (column 16), and
the south-west corner. They hold memory black boxes, grid straps and rails,
and they were not judged by the deck in any draw.

=========================  ==================  ==================
figure                     before (24 draws)   after (56 draws)
=========================  ==================  ==================
windows judged             161 of 187          171 of 187
share of the die           86.1%               91.4%
non-stock markers          0                   0
signoff/pending rows       1                   0
=========================  ==================  ==================
