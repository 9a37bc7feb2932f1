# ----------------------------------------------------------------------------
# pick.sh  Source file or its OVERRIDE replacement
# ----------------------------------------------------------------------------

# OVERRIDE may name a folder whose files replace the sources of the same name
pick() {
  if [ -n "$OVERRIDE" ] && [ -f "$OVERRIDE/$(basename "$1")" ]; then
    echo "$OVERRIDE/$(basename "$1")"
  else
    echo "$1"
  fi
}
