#!/bin/sh
# Stage input hash
# Prints a short hash of the named groups of flow/config.mk (-s GROUP), of
# literal values (-v VALUE) and of the contents of the files given.
config=flow/config.mk
{
  while [ $# -gt 0 ]; do
    case "$1" in
      -s)
        # A group runs from its title comment, after a blank line, to the
        # next blank line followed by a title
        awk -v group="# $2" '
          previous == "" && /^# / { inside = ($0 == group) }
          inside { print }
          { previous = $0 }
        ' "$config"
        shift 2
        ;;
      -v)
        printf '%s\n' "$2"
        shift 2
        ;;
      *)
        printf '%s\n' "$1"
        cat "$1"
        shift
        ;;
    esac
  done
} | sha1sum | cut -c1-12
