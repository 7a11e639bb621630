# CLOCK TREE
# The router's tree builder spends skew on setup paths unless -max_skew bounds it, and may go past the bound where
# it counts the skew as spent on purpose (CTS-0912).
set cts_tool_options {-max_skew 0.1}
