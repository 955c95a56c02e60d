#!/usr/bin/env bash
# Planted faults in the sector code model
set -u

source_dir=model/code
vectors=tests/cases/code
work=build/code-model/plant
compiler=${CODE_CXX:-g++}
selftest=build/code-model/code_selftest

caught=0
missed=0
broken=0

if [ ! -x "$selftest" ] || [ ! -d "$vectors" ]; then
    echo "plant_check: $selftest or $vectors is missing"
    exit 1
fi

# Copy the model, make one literal replacement, rebuild the self-test and expect it to fail
plant() {
    local name=$1 file=$2 from=$3 to=$4
    local dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$source_dir"/*.cpp "$source_dir"/*.hpp "$dir"/

    if ! python3 - "$dir/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("pattern found %d times in %s" % (text.count(old), path))
open(path, "w").write(text.replace(old, new))
EOF
    then
        echo "plant_check: $name could not be planted"
        broken=$((broken + 1))
        return
    fi

    if ! "$compiler" -std=c++17 -O2 -pthread -o "$dir/code_selftest" \
        "$dir/code_selftest.cpp" "$dir/vector_cases.cpp" "$dir/sector_code.cpp" "$dir/decoder_error.cpp" \
        > "$dir/build.txt" 2>&1; then
        echo "plant_check: $name does not build"
        broken=$((broken + 1))
        return
    fi

    if "$dir/code_selftest" "$vectors" > "$dir/selftest.txt" 2>&1; then
        echo "plant_check: $name MISSED"
        missed=$((missed + 1))
    else
        echo "plant_check: $name caught ($(grep -m1 'FAIL:' "$dir/selftest.txt" | sed 's/^ *//'))"
        caught=$((caught + 1))
    fi
}

plant generator-root sector_code.cpp \
    "const Byte root = gf::power(i);" \
    "const Byte root = gf::power(i + 1);"
plant syndrome-pair sector_code.cpp \
    "gf::mul(high, root[i]) ^ low;" \
    "gf::mul(low, root[i]) ^ high;"
plant ribm-condition sector_code.cpp \
    "discrepancy != 0 && state.k >= 0" \
    "discrepancy != 0 && state.k > 0"
plant locator-degree sector_code.cpp \
    "result.roots.size()) != result.degree" \
    "result.roots.size()) != result.polynomial_degree"
plant chien-start sector_code.cpp \
    "const int start = -(n_ - 1);" \
    "const int start = -n_;"
plant forney-exponent sector_code.cpp \
    "Byte scale = gf::power(start * 2 * t_);" \
    "Byte scale = gf::power(start * (2 * t_ - 1));"
plant uncorrectable-applied sector_code.cpp \
    "if (!result.status.uncorrectable) {" \
    "if (true) {"
plant lba-byte-order sector_code.cpp \
    "static_cast<Byte>(lba >> (8 * b));" \
    "static_cast<Byte>(lba >> (24 - 8 * b));"
plant sync-tolerance sector_code.hpp \
    "constexpr int sync_tolerance = 3;" \
    "constexpr int sync_tolerance = 4;"

# Flip one byte of a committed vector file and expect the unchanged self-test to fail
flipped=$work/vectors-flipped
rm -rf "$flipped"
cp -r "$vectors" "$flipped"
awk 'NR == 101 { $0 = (substr($0, 1, 1) == "0" ? "1" : "0") substr($0, 2) } { print }' \
    "$vectors/sector3_payload.hex" > "$flipped/sector3_payload.hex"
if cmp -s "$vectors/sector3_payload.hex" "$flipped/sector3_payload.hex"; then
    echo "plant_check: vectors-flipped could not be planted"
    broken=$((broken + 1))
elif "$selftest" "$flipped" > "$work/vectors-flipped.txt" 2>&1; then
    echo "plant_check: vectors-flipped MISSED"
    missed=$((missed + 1))
else
    echo "plant_check: vectors-flipped caught ($(grep -m1 'FAIL:' "$work/vectors-flipped.txt" | sed 's/^ *//'))"
    caught=$((caught + 1))
fi

echo "plant_check: $caught caught, $missed missed, $broken not planted"
[ "$missed" -eq 0 ] && [ "$broken" -eq 0 ]
