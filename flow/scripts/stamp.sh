#!/usr/bin/env bash
# ============================================================================
# stamp.sh : rerun a stage when the content of its inputs changes
# ============================================================================

set -euo pipefail

stamp=$1
shift

inputs=()
outputs=()
list=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --in)  list=in ;;
    --out) list=out ;;
    --)    shift; break ;;
    *)
      if [[ $list == in ]]; then
        inputs+=("$1")
      elif [[ $list == out ]]; then
        outputs+=("$1")
      else
        echo "stamp.sh: $1 is neither an input nor an output" >&2
        exit 2
      fi
      ;;
  esac
  shift
done

if [[ $# -eq 0 ]]; then
  echo "usage: stamp.sh STAMP --in FILE... --out FILE... -- COMMAND..." >&2
  exit 2
fi

# Inputs by content
for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: input $file is missing" >&2
    exit 1
  fi
done
# A make command is also stamped by its recipe as make would expand it,
# so that a changed recipe line or variable reruns the stage
recipe=""
if [[ $(basename "$1") == make ]]; then
  if ! recipe=$("$@" --dry-run); then
    echo "stamp.sh: the recipe of '$*' cannot be read" >&2
    exit 1
  fi
fi

digest=$(
  {
    printf '%s\n' "$*"
    printf '%s\n' "$recipe"
    printf '%s\n' "${inputs[@]}" | LC_ALL=C sort | while read -r file; do
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# Up to date
fresh=1
[[ -f $stamp && $(cat "$stamp") == "$digest" ]] || fresh=0
for file in "${outputs[@]}"; do
  [[ -e $file ]] || fresh=0
done
if [[ $fresh -eq 1 ]]; then
  echo "$(basename "$stamp" .sha256): up to date"
  exit 0
fi

# Run
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
for file in "${outputs[@]}"; do
  if [[ ! -e $file ]]; then
    echo "stamp.sh: $file was not written" >&2
    exit 1
  fi
done
printf '%s\n' "$digest" > "$stamp"
