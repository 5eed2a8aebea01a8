# CLOCK TREE OF THE 80 MHZ GRADE
# At 12.5 ns the tree builder spends skew on timing unbounded: on the
# grade's placement it built 2,814 clock nets with 242 ps of skew, against
# 1,551 nets and 179 ps on production's at 13.333 ns, and the extra wire
# kept detailed routing from closing. The grade's tree is bounded to 0.2 ns
# of skew (1,676 nets, 182 ps).
export CTS_ARGS += -max_skew 0.2
