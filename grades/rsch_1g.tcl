# 1.0 GHZ SPEED GRADE
# Only what differs from 1.0's settings stands here.
