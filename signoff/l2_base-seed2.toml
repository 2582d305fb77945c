# the baseline from placement seed 2; the stock stitcher adds no cells of its own
