# Slice netlist whose first rebuffer cell takes a name that no step of the
# flow gives. The breakdown must refuse to class it.
0,/^ \([A-Za-z0-9_]*\) rebuffer\([0-9]*\) (/s// \1 stray\2 (/
