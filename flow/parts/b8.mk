# ------------------------------------------------------------------
# b8.mk   Eight-bank part, built as release 2.1
# ------------------------------------------------------------------

# The levels' own settings hold this part, with no defines, under the
# project's build folder.
BUILD_ROOT     := build
PART_SETTINGS  :=
