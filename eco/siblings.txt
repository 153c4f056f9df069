# Added registers and the release registers whose clock and chain they join
# Each line: a part of the added register's name, and what it becomes in the sibling's name.
threshold_position_y[ threshold_position[
position_y_threshold[ position_threshold[
