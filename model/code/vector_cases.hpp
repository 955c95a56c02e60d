// Testbench vectors
#pragma once

#include <string>
#include <vector>

namespace sector_code {

struct VectorFile {
    std::string name;
    std::string text;
};

std::vector<VectorFile> vector_files();

}
