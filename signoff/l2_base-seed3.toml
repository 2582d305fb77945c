# the baseline from placement seed 3; the stock stitcher adds no cells of its own
