# Skip the second inverter of the pair that repair put on spare register t1100's scan connection, so that its
# scan data arrives inverted
s/^    - net13686 ( rebuffer13685 Y ) ( rebuffer13686 A ) /    - net13686 ( rebuffer13685 Y ) ( load_slew12927 A ) /
s/^    - net13687 ( rebuffer13686 Y ) ( load_slew12927 A ) /    - net13687 ( rebuffer13686 Y ) /
