add_library(alnasl_planner STATIC
  allocate.cpp
  classify.cpp
  drop.cpp
  hold.cpp
  layout.cpp
  logic.cpp
  order.cpp
  pass2.cpp
  plan.cpp
  planner.cpp
  snapshot.cpp
)
target_include_directories(alnasl_planner PUBLIC ${CMAKE_CURRENT_SOURCE_DIR})

add_executable(alnasl-plan main.cpp)
target_compile_definitions(alnasl-plan PRIVATE ALNASL_VERSION="${PROJECT_VERSION}")
target_link_libraries(alnasl-plan PRIVATE alnasl_planner)
set_target_properties(alnasl-plan PROPERTIES RUNTIME_OUTPUT_DIRECTORY ${CMAKE_BINARY_DIR})

add_subdirectory(tests)
