# BACK END
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds
# it. 40 ps keeps the registers on port paths inside the sign-off's 5% of the
# core_clk period around their mean.
export CTS_EXTRA_ARGS = -max_skew 40
