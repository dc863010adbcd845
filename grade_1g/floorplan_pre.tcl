# The floorplan's timing repair runs before the stock flow names the cells that may not be used, and in run P3 it
# swapped 43,591 cells by Vt, 6,474 flops among them to RVT. The list is set here, ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
