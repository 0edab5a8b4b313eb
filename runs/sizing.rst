Sizing of COLUMNS
=================

The plan sizes the lane at about 23,000 cells and the block at about
198,000, with COLUMNS set to 2, 4 or 6 after the first synthesis. We counted
cells at the first synthesis of each level and chose the setting nearest both
figures. The function is the same at every setting, and nothing was added to
reach a size.

==============================  =========  ========  ===========  ==============
run                             COLUMNS    cells     flops        macros a lane
==============================  =========  ========  ===========  ==============
lane, ORFS synthesis            4          12,723    2,039        3
lane, quick Yosys mapping       4          10,295    2,039        3
lane, quick Yosys mapping       6          14,300    not counted  4
lane, ORFS synthesis            6          17,634    2,673        4
top, ORFS synthesis             6          33,612    11,830       0
==============================  =========  ========  ===========  ==============

Cells are standard cells after synthesis with buffers and ties, macros
excluded. The quick mapping was a flattened Yosys run with ABC on the LVT
slow-corner Liberty, used only to compare the two settings on one script.

With COLUMNS = 4 the block would have about 8 x 12,700 + 33,600 = 135,000
cells, and with COLUMNS = 6 about 8 x 17,600 + 33,600 = 175,000. Six columns
are nearer both the lane's 23,000 and the block's 198,000, so the block is
built with COLUMNS = 6. That gives three accumulator macros a lane, 32 macros
in all, a peak of 48 MAC slots a cycle of which 32 of every 36 are useful
(42.7 MACs a cycle), and drains of 24R beats. The top's count is above the
design review's estimate of 20,000 (R9) because of the FIFO read selects,
the merge FIFO and the port buffers; the specification plans 40,000.
