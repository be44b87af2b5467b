DRC windows
===========

The sign-off DRC deck checks a die of more than 36 windows of 10 um on a
fifth of them, 39 of the 192 windows of this die (12 columns by 16 rows),
and ``--seed N`` draws another sample. All runs below were made on the same
GDS, the layout rebuilt at ``e31e185``, each with ``signoff run ... --only
drc --seed N`` and its own output folder. Every run passed, with no marker
beyond the rules that stock blocks break too::

  PASS  drc          3 of 3 items passed, 878 s
          note: the deck ran on 39 of the die's 192 windows; --seed draws others
          note: 25169 markers lie in 14 rules that stock blocks break too, and are not judged

To choose the seeds we started runs of seeds 2 to 53, noted which windows
each one drew, and stopped them before the deck ran. Those stopped runs
checked nothing and are not counted here. Of the drawn seeds, the ones that
added most new windows were run in full.

============ ======================== ==========================
seed         windows new to the set   result
============ ======================== ==========================
default      39                       pass (whole sign-off run)
1            27                       pass
26           23                       pass
4            16                       pass
11           13                       pass
30           10                       pass
22           8                        pass
7            5                        pass
35           5                        pass
17           3                        pass
10           2                        pass
47           3                        pass
============ ======================== ==========================

The twelve runs checked 154 of the 192 windows (80%). The map gives the
number of runs that checked each window, north at the top, as
``scripts/drc_windows.py`` prints it from the runs' window files::

  row  0  1  2  3  4  5  6  7  8  9 10 11
   15  0  2  3  2  3  2  1  3  2  1  1  0
   14  0  2  3  1  2  2  3  3  1  3  1  1
   13  1  4  1  1  3  3  4  2  1  1  1  2
   12  1  3  1  2  3  3  3  4  0  0  0  2
   11  1  4  6  4  5  4  3  5  0  0  0  0
   10  3  2  3  3  4  5  5  1  0  0  0  1
    9  6  1  6  1  1  3  2  1  1  0  1  1
    8  1  4  0  3  2  3  5  3  0  0  0  0
    7  3  1  4  3  8  4  4  2  0  1  0  1
    6  4  9  6  9  3  6  3  7  1  1  0  0
    5  1  8  7  2  4  6  4  4  0  0  0  1
    4  2  8  6  8  6  4  3  5  1  0  1  1
    3  4  4  7  5  8  5  6  3  1  0  1  0
    2  1  4  5  4  2  2  5  4  0  0  0  1
    1  1  2  6  3  4  3  2  4  0  1  1  0
    0  1  1  2  2  2  3  2  2  0  0  0  0

Not checked: 38 windows. Of these, 34 lie in columns 8 to 11, rows 0 to 12,
over the two SRAM columns. The SRAMs have no layout in the GDS and the deck
takes them as their LEF pins, so those windows hold only the straps and the
few signal wires over the SRAMs and the SRAM pin rows on their west edges.
The other four are (2,8) in the logic and the corner windows (0,14),
(0,15) and (11,15). The draw is uneven. Over the 54 samples
drawn (the default and seeds 1 to 53), the 52 windows over the SRAMs were
drawn 48 times in all, under once each, against 14.7 times each for the
other 140 windows. The last full runs added two or three windows each for
about a quarter of an hour of four threads, so we stopped at twelve runs.
Of the 52 windows over the SRAMs, 18 were checked.

New windows are counted in the order of the table. The column
numbers count 9.864 um and the rows 9.577 um from the die's lower-left
corner (the die divided into 12 by 16).
