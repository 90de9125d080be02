# ---------------------------------------------------------------------------
# layout.mk : router options beyond OpenROAD's
# ---------------------------------------------------------------------------

# The tree builder spends skew on timing unless -max_skew bounds it (ps).
TREE_OPTIONS := -max_skew 25
