# Pins
# Every signal pin keeps release 1.0's place, layer and size, so that a later release can take 1.0's
# place in the chip, and the IO placer then has no pin left to place. The pins' regions gave that order
# only while the logic was release 1.0's: the gated RTL of release 1.3 moved 143 of 145 pins.
source flow/pins.place
