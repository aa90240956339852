# laypnr's tree builder spends skew on data paths unless a limit bounds it. The lane keeps
# 40 ps of the 120 ps skew limit, so the top's tree and the flat die keep the rest.
lappend ::tree_options -max_skew 40
