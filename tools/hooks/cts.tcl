# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and builds a latency set on a clock pin only with -latency_as_skew
lappend cts_options -max_skew $clock_skew_limit -latency_as_skew
