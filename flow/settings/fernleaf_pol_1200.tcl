# The 1.2 GHz grade: what differs from the 1.1 GHz settings, read after them, by stage, each with its reason.
