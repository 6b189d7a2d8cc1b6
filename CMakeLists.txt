cmake_minimum_required(VERSION 3.16)
project(alnasl_scan VERSION 2.0.0 LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)

if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release CACHE STRING "Build type" FORCE)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra)

enable_testing()

add_subdirectory(src/planner)

if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/unit/CMakeLists.txt)
  add_subdirectory(tests/unit)
endif()
