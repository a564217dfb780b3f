# Settings of the 800 MHz grade, which are each level's own
