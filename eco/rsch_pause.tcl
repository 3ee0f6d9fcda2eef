# RELEASE 1.1
# Only what differs from 1.0's settings stands here.

# PINS
# Release 1.1 keeps 1.0's slot, so every signal pin is copied from 1.0's routed DEF.
set pin_source_def build/rsch/final/rsch.def
