# the stock stitcher adds no cells of its own
