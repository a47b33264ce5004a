Third pass: the RTL-freeze outline and closure
==============================================

The third pass rebuilds every level on the outline of the RTL freeze, at commit 2a7ba07's RTL. The outline's goal is
a die of at most 39,500 um² that holds the lanes at 52% and the fair-share partition at 58% starting utilization with
the top's least columns, channels and strip.

Outline
-------

Both partitions take the same width W, and the die is W + 4.32 + 2.70 um wide, rounded up to a row height, and twice
as tall. A lane's row count must be 8k + 6, so that the core's top edge stays on the M4 track grid of the macro pins.
For each width on the site grid, the least lane rows within half a point of 52% and the least fair-share rows within
half a point of 58% give the stack height, and the die is the larger of the two sizes. The least die comes at
W = 132.948 um with 182 lane rows (51.7%, from 3,347 um² of cells and macros) and 221 fair-share rows (58.5%, from
4,602 um² of cells). The stack is 4 x 50.22 + 60.75 + 4 x 3.24 + 5.40 + 0.064 + 0.54 = 280.59 um, so the height binds
and the die is 140.40 x 280.80 um (39,424 um²). A fair-share core of 222 rows would read 58.2% but make the die
140.67 x 281.34 um (39,576 um²), over the goal.
