// Testbench vector writer
#include "vector_cases.hpp"

#include <cstdio>
#include <fstream>
#include <string>

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: code_vectors DIRECTORY\n");
        return 2;
    }
    const std::string directory = argv[1];
    for (const sector_code::VectorFile& file : sector_code::vector_files()) {
        const std::string path = directory + "/" + file.name;
        std::ofstream out(path, std::ios::binary);
        out << file.text;
        if (!out) {
            std::fprintf(stderr, "code_vectors: cannot write %s\n", path.c_str());
            return 1;
        }
        std::printf("code_vectors: wrote %s (%zu bytes)\n", path.c_str(), file.text.size());
    }
    return 0;
}
