# A word of the line lost
s/ hold / /
