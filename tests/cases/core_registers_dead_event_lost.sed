# a dropped beat never reaches DEAD_TAG
s/waiting <= (waiting & ~launch) | dead_beat;/waiting <= waiting \& ~launch;/
