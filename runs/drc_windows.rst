DRC windows
===========

The sign-off DRC deck checks a die of more than 36 windows of 10 um on a
fifth of them, 39 of the 192 windows of this die (12 columns by 16 rows),
and ``--seed N`` draws another sample. All runs below were made on the same
GDS, the layout rebuilt at ``e31e185``, each with ``signoff run ... --only
drc --seed N -j 4`` (``-j 5`` from seed 116 on) and its own output folder.
Every run passed, with no marker beyond the rules that stock blocks break
too (24,075 to 27,126 such markers a run, in 11 to 14 rules)::

  PASS  drc          3 of 3 items passed, 767 s
          note: the deck ran on 39 of the die's 192 windows; --seed draws others

To choose the seeds we started runs of seeds 2 to 200, noted which windows
each one drew, and stopped them before the deck ran. Those stopped runs
checked nothing and are not counted here. Seeds were then run in full in the
order of the windows they added. The first run of seed 174 and of seed 195
stopped when the disk filled (errno 28, while the windows were written), and
both were repeated and passed.

==================================================== ==== ===========
seeds, in the order run                              runs new windows
==================================================== ==== ===========
default (whole sign-off run)                         1    39
1, 26, 4, 11, 30, 22, 7, 35, 17, 10, 47              11   115
18, 56, 81, 82, 86, 116, 194, 185                    8    16
106 to 85, listed below                              19   19
==================================================== ==== ===========

The last 19 seeds, one new window each, were 106, 104, 107, 124, 120, 125,
133, 135, 136, 148, 147, 15, 172, 161, 186, 176, 195, 174 and 85. The 39
runs checked 189 of the 192 windows. The map gives the number of
runs that checked each window, north at the top, as
``scripts/drc_windows.py`` prints it from the runs' window files::

  row  0  1  2  3  4  5  6  7  8  9 10 11
   15  0  5  7  8  7 10  6 11  4  3  4  1
   14  2 10 10  6  5 12 10  9  9  7  3  2
   13  5 12  7  6 11 16  7  9  2  3  3  7
   12  7 11 11 11 13 11 13  9  1  1  1  2
   11  8 12 20  9 19 10 10 14  1  1  1  1
   10 13 10 13  9 16 14 15  8  1  1  1  1
    9 15  4  9  6 10  9  6  9  1  1  1  1
    8  5 11  5  6  3 12 15  6  1  1  1  1
    7  7  8 14 11 19 13 11 12  1  2  2  1
    6 11 24 16 24 11 10 11 15  1  1  1  1
    5  6 23 23 13 15 13 10 17  1  1  1  1
    4 11 24 19 22 14 13 10 13  1  1  1  2
    3 15 14 17 18 14 15 10  9  1  1  1  1
    2  4  8 13 19 17  5 14 10  0  0  1  2
    1  4  7 20 12 14 12  9  8  1  1  1  1
    0  3  2  8  9 14  7  8  8  1  1  1  1

Not checked: windows (8,2), (9,2) and (0,15). None of the 201 samples drawn
(the default and seeds 1 to 200) picked them. The first two lie over the
western SRAM column and the channel beside it, where the GDS holds only the
straps and the few signal wires over the SRAMs, since the SRAMs have no
layout and the deck takes them as their LEF pins. The third is the
north-west corner. The draw is uneven: the 52 windows over the SRAM
columns (columns 8 to 11, rows 0 to 12) were drawn 3.2 times each over the
201 samples, against 54.8 times for each of the other 140 windows.

Column numbers count 9.864 um and rows 9.577 um from the die's lower-left
corner (the die divided into 12 by 16).
