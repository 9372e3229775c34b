# Every pad of the pad list is kept. The SE pad drives nothing until the scan
# chains are stitched, and synthesis would otherwise remove it.
setattr -set keep 1 t:sg13g2_IOPad*
